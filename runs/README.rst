Runs
====

Every run below was made with the committed scripts; runs 32 to 37 name their machine. Slack is setup at SS in ``func`` with 5% derates and 35 ps of uncertainty, ideal clocks and placement parasitics unless the record says otherwise. Hold is with an ideal clock until run 06. The DRC column gives the router's own count of violations, and the sign-off's deck results are in the records.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS SS / FF (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 01-sizing (LIVE_STREAMS 4, 6, 8)
     - b6e1f33
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,348 / 11,126 / 12,008
   * - 02-first-placement
     - b6e1f33
     - placement, no timing repair
     - -721.3
     - -127,288
     - -8.7 / -11.1
     - n/a
     - n/a
     - 10,348 (synthesis)
   * - 03-window-quick-placement
     - f48549b
     - quick placement, no timing repair
     - -1326.6
     - -1,348,383
     - -10.5 / -11.7
     - n/a
     - n/a
     - 10,606 (synthesis)
   * - 04-timing-driven-placement
     - f48549b
     - placement, no timing repair
     - -989.5
     - -1,126,580
     - -10.3 / -11.6
     - n/a
     - n/a
     - 10,606 (synthesis)

   * - 05-outline (CI placement)
     - 86256d7
     - quick placement, floorplan check
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - 10,645 (synthesis), 51.5% of the free area

   * - 06-placement-with-repair
     - 86256d7
     - clock tree (global route only, detailed route stopped)
     - -9.0 placed, -5.8 after the tree
     - -103 placed, -25 after the tree
     - +7.1 / -2.2 placed; -53.9 / -55.9 after the tree
     - not read
     - n/a
     - 12,482 placed, 54.5% of the free area

   * - 07-first-route
     - 86256d7
     - GDS (detailed routing capped at two passes)
     - -35.0 placed, -6.7 after the tree, -38.5 at global route
     - -3,006 placed, -65 after the tree, -14,773 at global route (mostly scan-enable pins)
     - +15.3 / 0.0 after the tree; +12.7 / -7.7 at global route
     - 0
     - 8,364 (router)
     - 90,525 cells after global-route repair

   * - 08-first-signoff
     - 86256d7
     - whole sign-off of run 07
     - -126.5 (sign-off, extracted)
     - -29,580 (sign-off)
     - met / -5.7 (sign-off, both modes)
     - n/a
     - 105 deck markers on a fifth of the die, 397 LVS shorts
     - 90,525 cells, 61.2% of the free area

   * - 09-route-and-eco-trials
     - 86256d7
     - trials on run 07's databases: global route only, tree only, extraction, ECO repair without routing
     - -205.9 at global route before repair (M2 0.65, M3 0.5); +0.6 after the ECO repairs, changed nets estimated
     - -47,539 at global route before repair; 0 after the ECO repairs
     - +10.9 / +5.0 after the ECO repairs
     - 0 (every trial setting)
     - n/a
     - 493 cells changed by the ECO repairs

   * - 10-second-route
     - 58ca900
     - GDS (detailed route converged; ECO stage stopped, final from the detailed route)
     - -6.2 placed, -11.5 after the tree, -18.4 at global route, -112.4 routed (extracted)
     - -177 placed, -86 after the tree, -209 at global route, -8,228 routed
     - +8.1 / -6.4 after the tree; +4.1 / -6.7 at global route; +13.2 / -4.0 routed
     - 0
     - 0 (router, after 7 passes)
     - 91,965 cells, 13,496 um2, 61.7% of the free area

   * - 11-second-signoff
     - 58ca900
     - whole sign-off of run 10
     - -112.4 (sign-off, extracted)
     - -8,642 (sign-off)
     - met / -4.0 (sign-off, both modes)
     - n/a
     - 0 deck markers on a fifth of the die, LVS clean
     - 13,496 um2, 61.7% of the free area

   * - 12-views-readback
     - 58ca900
     - hand-off views of run 10's final database, read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - 13-scan-capture
     - 58ca900
     - load, capture and unload on run 10's final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - 14-closure-trials
     - 58ca900
     - trials on run 10's databases: clock tree stage twice, global-route wire model, ECO stage stopped in its route
     - -10.4 after the tree (trial A); -100.1 at global route with the new wire model against -112.4 extracted
     - -45 after the tree (trial A)
     - -4.1 / -6.6 after the tree (trial A)
     - n/a
     - 0 at a fifth of the ECO route's first pass
     - 511 hold buffers after the tree (trial A)

   * - 15-third-route
     - 10fcb01
     - GDS (detailed route converged; no ECO stage, final from the detailed route)
     - -8.5 placed, -0.0 after the tree, -27.1 at global route, -21.7 routed (extracted)
     - -141 placed, 0 after the tree, -1,563 at global route, -109 routed
     - +18.1 / +4.1 after the tree; +13.5 / -10.1 at global route; +9.0 / -8.8 routed
     - 0
     - 0 (router, after 6 passes)
     - 89,137 cells, 13,409 um2, 61.3% of the free area

   * - 16-third-signoff
     - 10fcb01
     - whole sign-off of run 15
     - -21.7 (sign-off, extracted)
     - -109 (sign-off)
     - met / -8.8 (sign-off, both modes)
     - n/a
     - 0 deck markers in the judged rules, LVS clean
     - 13,409 um2

   * - 17-eco (A)
     - 10fcb01
     - timing ECO on run 15's routed database; final and GDS (superseded by B)
     - +5.9 repaired (estimate), -30.7 final (extracted)
     - -831.5 final
     - +20.4 / +4.4 final
     - n/a
     - 0 (route from the saved database, 6 passes)
     - n/a

   * - 17-eco (B)
     - 10fcb01
     - timing ECO on run 15's routed database; final and GDS
     - +10.3 repaired (estimate), -9.9 final (extracted)
     - -113.6 final
     - +20.4 / +4.4 final
     - n/a
     - 0 (1,818 after the first pass, 6 passes)
     - 13,419 (89,232 cells)

   * - 18-fourth-signoff
     - 10fcb01
     - whole sign-off of run 17 B
     - -9.9 (sign-off, extracted)
     - -114 (sign-off)
     - met / met (sign-off, both modes, every corner)
     - n/a
     - 0 deck markers in the judged rules, LVS clean
     - 13,419 um2

   * - 19-second-eco-round
     - 10fcb01
     - timing ECO in two rounds on run 15's routed database (first round repeats 17 B exactly); final and GDS
     - +10.9 repaired (estimate), +3.9 final (extracted)
     - 0 final
     - +20.3 / +2.8 final
     - n/a
     - 0 (second round 639 after the first pass, 6 passes)
     - 13,420 (89,242 cells)

   * - 20-clock-window-trial
     - 10fcb01
     - clock tree stage alone on run 15's placement, 25 ps window, strings rounded to the nearest step (not in the flow)
     - -0.7 after the tree
     - -0.7 after the tree
     - +19.0 / +4.9 after the tree
     - n/a
     - n/a
     - n/a (skew 37.2 ps after the tree, 429 hold buffers)

   * - 21-fifth-signoff
     - 10fcb01
     - whole sign-off of run 19, SIGNOFF PASS
     - +3.9 (sign-off, extracted)
     - 0 (sign-off)
     - met / met (sign-off, both modes, every corner)
     - n/a
     - 0 deck markers in the judged rules, LVS clean
     - 13,420 um2

   * - 22-release-bar-trial
     - 10fcb01
     - sign-off with the release bars on run 19's build (not the release, since the build was not from an empty folder), SIGNOFF PASS
     - +3.9 (sign-off, extracted)
     - 0 (sign-off)
     - met / met (sign-off)
     - n/a
     - 0 deck markers in the judged rules, LVS clean
     - 13,420 um2

   * - 23-first-pass-markers
     - 10fcb01
     - first detailed route pass alone on run 15's global route, 7 threads, markers sorted by place
     - n/a
     - n/a
     - n/a
     - 0
     - 31,021 after the first pass (27,210 markers in the report)
     - n/a

   * - 24-early-models
     - 10fcb01
     - late and early timing models written from run 19's final database and read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - 25-release-build
     - 10fcb01
     - build from an empty folder for release 1.0, to GDS with both ECO rounds; sign-off not yet run
     - +7.6 (final stage, extracted)
     - n/a
     - n/a
     - 0
     - 0 after detailed route and after each ECO round
     - n/a

   * - 26-release-attempt
     - 10fcb01
     - ``make release`` on run 25's build: release bars SIGNOFF FAIL (electrical, 15 pins over the slew limit at FF); the other steps' logs lost with the machine
     - +7.6 (sign-off, extracted)
     - n/a
     - +20.5 / +4.1 (sign-off)
     - 0
     - DRC passed in the release bars
     - n/a

   * - 27-second-release-build
     - 10fcb01
     - second build from an empty folder, through detailed route; first ECO round routing when the session ended
     - -12.4 (first ECO round, extracted, before repair)
     - -40.2
     - +9.4 / -8.5 (same)
     - 0
     - 0 after detailed route
     - n/a

   * - 28-third-release-build
     - 10fcb01
     - third build from an empty folder, to GDS in 2 h 41 min; each timing ECO round ends with the slew split, which moved 39 of the 77 loads of ``net29940`` in the second round
     - +7.9 (final stage, extracted)
     - 0
     - +20.4 / +4.1 (final stage)
     - 0
     - 0 after detailed route and after each ECO round
     - n/a

   * - 29-release-1.0
     - 10fcb01
     - ``make release`` on run 28's build, release 1.0 at commit bfa2c5e: release bars SIGNOFF PASS (29 passed); ``make signoff`` passes but for the floorplan check's utilization item
     - +7.9 (sign-off, extracted)
     - 0
     - +20.5 / +4.1 (sign-off)
     - 0
     - DRC, LVS and routing clean in the release bars
     - 13,420

   * - 30-release-1.1-trials
     - 10fcb01
     - placement repeatability (four builds of 08b9203, one flipped cell in the mirroring), tree stage trial with window 25 ps (35.9 ps on the estimate), line queue on the worst path, pins, starting utilization, spares
     - -0.7 (tree trial)
     - -0.7
     - +25.1 / +7.5 (tree trial)
     - n/a
     - n/a
     - n/a

   * - 31-release-1.1-build
     - 10fcb01
     - release 1.1 build from an empty folder at ca57f65, to the first ECO round (not finished); development build and a third clone to global route beside it
     - -23.5 (global route); -40.2 extracted before the first round's repair
     - -520.7 (global route)
     - +20.1 / +3.9 (global route); +17.4 / +0.1 extracted
     - 0
     - 0 after detailed route
     - n/a

   * - 32-release-1.1
     - 10fcb01
     - release 1.1 build from an empty folder at 71ebcc0 (stage inputs of run 31), release steps after two ECO rounds (sign-off FAIL on setup), third ECO round added; tree-stage repeatability trials
     - -16.0 (sign-off, two rounds); -1.0 (flow, three rounds)
     - -447 (sign-off, two rounds)
     - +22.2 / +9.1 (sign-off, two rounds)
     - 0
     - DRC, LVS and routing clean in the two-round sign-off
     - 13,652

   * - 33-release-1.1
     - 10fcb01
     - flavor ECO on run 32's third round and the release of release 1.1 at 98773ac (release bars and ``make signoff`` PASS); renewed ``signoff.csv``; released layout committed
     - +11.2 (sign-off)
     - 0
     - +22.2 / +9.1 (sign-off)
     - 0
     - DRC, LVS and routing clean
     - 13,652

   * - 34-release-1.1-rebuild
     - 10fcb01
     - release 1.1 rebuilt in one ``make release`` from an empty folder at 188db03, detailed route from the global route's DEF and guides: the detailed route took runs/33's trial course pass for pass on another machine; the third timing round stopped on RSZ-0074 (cause not found), so no release step ran
     - +2.6 (flow, extracted, before the third round)
     - 0
     - +22.4 / +8.4 (flow, before the third round)
     - 0
     - 0 after detailed route and after each of the first two rounds
     - n/a
   * - 35-eco-trees
     - 10fcb01
     - cause of RSZ-0074 found (the round's global router held no route for unchanged nets) and fixed at 6f039ea; run 34's third round then routed clean and its repairs repeated byte for byte; ``make release`` from an empty folder at 6f039ea: detailed route equal to run 34's in DEF, three timing rounds and the flavor ECO through, final stage stopped on unconnected supply pins (FLW-0013); with 036d56d the same folder finished the build and the release steps: every release step passed (``SIGNOFF PASS seq: 28 passed``, lock not applicable), setup +7.1 ps at SS at sign-off; two ``make release`` runs at two commits, so not a release
     - +7.3 (flow, final stage)
     - 0
     - +22.5 / +9.1 (flow, final stage)
     - 0
     - 0 after detailed route and after each timing round
     - n/a
   * - 36-start-decision-build
     - ce6d74d
     - ``make release`` from an empty folder at ce6d74d (the START decision and error bit 4 mended), stopped after the first timing round's repairs, since on this machine the build takes about 8 hours; ``make release`` again in the same folder at 6e58ef3: three timing rounds routed clean (-43.3 and -14.7 ps extracted before the second and third), flavor ECO, final stage +15.0 ps and GDS; the release steps followed in run 37
     - -87.6 (extracted, after the detailed route)
     - -2,073.0
     - +18.4 / -1.5 (extracted, after the detailed route)
     - 0
     - 0 after the detailed route and after each timing round's route
     - n/a
   * - 37-release-1.2
     - ce6d74d
     - flavor ECO again with a full timing update at each pass (d536cc3, same database byte for byte), final stage, GDS and the release of release 1.2 (release bars and ``make signoff`` PASS); renewed ``signoff.csv``; released layout committed
     - +15.0 (sign-off)
     - 0
     - +24.9 / +8.8 (sign-off)
     - 0
     - DRC, LVS and routing clean
     - 13,645

The layout pictures are ``layout.png`` (routed) and ``floorplan.png`` (by unit), both of run 37's final database, which is release 1.2's. Earlier releases' pictures are in the history at their tags.
