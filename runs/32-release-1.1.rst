Release 1.1 build and release
=============================

Run 32 is the build of release 1.1 from an empty folder and its release. ``make release`` started on 2026-12-23 at 08:39 UTC in a clean clone of commit 71ebcc0, with the lock reference beside it, on a machine with 15 cores (AMD EPYC) and 47 GB. Every file that a stage hashes is the same at 71ebcc0 as at ca57f65, run 31's commit, so the two builds had equal stage inputs. Thread counts are the flow's: 8, and 14 for detailed routing and the ECO rounds. The build reached GDS with the flow's two timing ECO rounds, and the release steps then failed setup at SS by 16.0 ps. A third timing round was added to the flow (commit 9cbc2f0, ``make eco4``, ``ECO=4``), the clone was brought to that commit, whose stage inputs up to the second round are unchanged, so those stages stayed stamped, and ``make gds`` ran the third round and the final stage. The release steps were not run again on that database before the session had to land, so release 1.1 is not made.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
     - release 1.0 (run 28)
   * - synthesis
     - 59 s
     - 83,213 cells
     - 57 s, 83,213 cells
   * - floorplan
     - 18 s
     - 696 pins placed from the pin map
     - 18 s
   * - global placement
     - 366 s
     - starting utilization 51.7% (11,472 um2 of cells on 22,211 um2)
     - 361 s
   * - placement
     - 489 s
     - 112 spare groups, 1,680 cells; setup -11.7 ps at SS, hold +16.6 / +1.8 ps at SS / FF
     - 509 s, setup -8.5 ps
   * - clock tree
     - 313 s
     - 276 delay buffers in six rounds (48, 53, 74, 62, 30, 9); 776 hold buffers; setup +0.2 ps, hold +21.8 / +9.0 ps
     - 219 s, 659 hold cells, setup -0.0 ps, hold +18.1 / +4.1 ps
   * - global route
     - 409 s
     - 0 overflow; setup -23.5 ps, hold +20.1 / +3.9 ps
     - 413 s, setup -27.1 ps, hold +13.5 / -10.1 ps
   * - detailed route
     - 3,076 s
     - 32,120, 5,823, 4,416, 184, 8 and 0 violations; 814,221 um, 1,036,186 vias
     - 3,102 s; 31,464, 5,564, 4,306, 112 and 0
   * - first ECO round
     - 3,890 s
     - extracted before: skew 55.9 ps, setup -40.2 ps, hold +17.4 / +0.1 ps; trim to 43.9 ps (729, 8, 13 and 4 leaves swapped, 19, 5, 4 and 3 taken back); 55 hold buffers; 832 cells changed, 728 of them in flavor only; 121 nets routed again. The route's first attempt stopped on a pin without an access point (DRT-1231, ``u_slot_mtx.entries[122]/D``), and the second, with that pin's net routed from its pins, went from 1,852 violations to 0 in five passes
     - 2,311 s; 122 cells
   * - second ECO round
     - 1,984 s
     - extracted before: skew 44.1 ps, setup -51.5 ps, hold +22.0 / -0.0 ps; 51 hold buffers; 65 cells changed; 59 nets; route 761, 346, 336 and 0; 814,572 um, 1,038,731 vias
     - about 2,300 s; 12 cells
   * - final (after two rounds)
     - 192 s
     - setup -16.0 ps at SS (TNS -339.3 ps), hold +22.2 / +9.0 ps, no slew or capacitance violation
     - setup +7.9 ps, hold +20.5 / +4.1 ps
   * - third ECO round
     - about 100 min
     - extracted before: setup -16.0 ps, hold +22.2 / +9.0 ps; 3 hold buffers; 10 cells changed, 3 in flavor only; 22 nets; route 490, 268, 263 and 0; 814,593 um, 1,038,785 vias
     - not run
   * - final (after three rounds)
     - about 3 min
     - setup -1.0 ps at SS on one endpoint (``start_valid`` to ``u_bstore.quad0_bank3.wdata[63]``, TNS -1.0 ps), hold +22.2 / +9.1 ps, no slew or capacitance violation; flow summary only, not signed off
     - 


Release steps after two ECO rounds
----------------------------------

The first ``make release`` ran its steps from 11:47 to 12:16 UTC on the database of the second round.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - release bars
     - FAIL, 1,263 s: ``SIGNOFF FAIL seq (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults``. Setup at SS -16.0 ps, from ``quad_ret_sel0[1]`` to ``u_lineq.entry[466]``, 92 of 31,881 endpoints missing by 0.447 ns in all; the record check failed on that slack against the recorded +7.9 ps.
   * - ``make signoff``
     - FAIL, 1,464 s, on the same sign-off line. The own checks all passed: floorplan (starting utilization 51.7%, this database 62.4%), scan-check, vt-check (10.8% SLVT), xcheck and gate-check.
   * - views, views-check
     - PASS, 360 s and 139 s
   * - eco-check, first and second round
     - PASS
   * - clock-report
     - PASS: register skew 44.0 / 41.8 / 35.7 ps at SS / TT / FF, 1,105 hold cells
   * - scan-capture
     - PASS, 1,430 s

Hold was +22.2 / +14.9 / +9.1 ps at SS / TT / FF in both modes, the port-register skew 14.8 / 18.8 / 22.4 ps, and no pin over its slew or capacitance limit. The failing paths all run from the quad return select registers through the line queue's write broadcast, a buffer tree of 64-load stages that spans the line queue's cells in both side columns. The second round had repaired it to +7.4 ps on its estimate for the changed nets, and one of its split nets, driven by ``wire22380``, took 134.8 ps on its routed wire. Extracted after the first round, the same path had read -51.5 ps.

Third timing round
------------------

The third round (``make eco4``) repaired from the second round's routed and extracted database with the same script and margins. It read -16.0 ps of setup at SS and +9.0 ps of hold at FF, left +10.2 ps of setup on its estimate, and changed 10 cells: three hold buffers, a buffer and a wire buffer added on the broadcast, and five cells resized, three of them in flavor only. The clock trim swapped no leaf. Its route touched 22 nets: 490, 268, 263 and 0 violations in four passes, 814,593 um and 1,038,785 vias. The final stage read -1.0 ps of setup at SS on a single endpoint, from ``start_valid`` to ``u_bstore.quad0_bank3.wdata[63]``, and +22.2 / +9.1 ps of hold at SS / FF. The line queue paths now pass, and the worst path is of the kind that was run 21's worst (``start_valid`` to a bank's write data, runs/21).

Release steps after three ECO rounds
------------------------------------

Not run. The third round ended at 14:18 UTC, and the release steps (about 30 minutes) and the renewed record did not fit before the session had to land. The final database of three rounds reads -1.0 ps of setup at SS in the flow's own summary, so its sign-off would fail setup by about that much unless the sign-off reads it otherwise; it was not run.

Clock tree
----------

Release 1.0's tree stage was built again for this comparison, from the tag ``release-1.0`` in a clean clone, with its own flow up to the tree stage (``make cts``), and it gave release 1.0's figures again (62.1 ps, 659 hold cells). ``make clock-report CHECK_STAGE=4_cts CLOCK_SPEF=estimate`` then read both tree databases on the placement's estimate, one corner a session. Routed figures of release 1.0 are those of run 29, whose report read SS and FF only; its database is not kept, so its TT figures and the clock power on its routed wires are not measured.

.. list-table:: Register clock pins after the tree stage, placement estimate
   :header-rows: 1

   * - figure
     - release 1.0 (rebuilt tree stage)
     - release 1.1 (run 32)
   * - register skew, SS / TT / FF
     - 62.1 / 55.6 / 46.6 ps
     - 37.6 / 36.4 / 33.2 ps
   * - mean insertion, SS / TT / FF
     - 370.7 / 274.8 / 193.8 ps
     - 385.5 / 285.0 / 200.2 ps
   * - delay buffers
     - 135
     - 276
   * - hold cells
     - 659
     - 776
   * - clock network power, SS / TT / FF
     - 6.75 / 8.34 / 11.10 mW
     - 6.79 / 8.38 / 11.16 mW
   * - its share of the block's power, SS / TT / FF
     - 4.4 / 4.8 / 5.2%
     - 4.4 / 4.8 / 5.2%

The clock network's power is report_power's Clock group (the tree's buffers, the delay strings and the clock gates) with the timer's default activity, 0.1 at the inputs; the flops' own clock pins count under Sequential. The 141 more delay buffers cost 0.04 mW at SS.

.. list-table:: Register clock pins on the routed, extracted database after two ECO rounds (``make clock-report``)
   :header-rows: 1

   * - figure
     - release 1.0 (run 29)
     - release 1.1 (run 32, two rounds)
   * - register skew, SS / TT / FF
     - 77.8 / not measured / 53.0 ps
     - 44.0 / 41.8 / 35.7 ps
   * - mean insertion, SS / TT / FF
     - 353.5 / not measured / 187.0 ps
     - 373.0 / 275.6 / 193.6 ps
   * - hold cells
     - 918
     - 1,105
   * - delay buffers
     - 135
     - 276
   * - clock network power (default activity), SS / TT / FF
     - not measured
     - 6.58 / 8.23 / 10.88 mW, 4.2 / 4.6 / 5.0%
   * - clock network power, sign-off's bench workload at TT
     - not recorded
     - 7.53 of 96.84 mW

The skew target of 50 ps at SS is met on the two-round database. The third round swapped no leaf in its trim (44.0 ps before it on the extracted wires) and changed 10 cells, and its clock report was not run. Hold at sign-off on the two-round database was +22.2 / +14.9 / +9.1 ps at SS / TT / FF in both modes, above the 6 ps asked for the tile. The port-register skew fell from 46.0 to 14.8 ps at SS.


Spare cells
-----------

A listing of every ``spare_*`` instance (master, place, orientation, status, dont_touch and each pin's net), made by a short script on the placed database and on the first ECO round's database, was the same in both: 1,680 cells, FIRM and dont_touch, inputs on their group's tie net and outputs open. The same listing of the final database of three rounds is the same again. The scan description of the two-round views counted the 224 spare flops apart, and ``make views-check`` passed.

Repeatability
-------------

Run 32 built the same stage inputs as run 31: every file that a stage hashes is equal between ca57f65, run 31's commit, and 71ebcc0, run 32's, and both builds started from empty folders in a clone at the same path, through ``make release``. Run 31 ran on the machine of the earlier session, run 32 on this session's machine (15 cores, AMD EPYC, 47 GB). ``flow/build_record.sh`` gives each stage's database hash.

.. list-table:: Stage databases of the two builds from empty folders
   :header-rows: 1

   * - stage
     - run 31 (release clone)
     - run 32 (release clone)
     - equal
   * - synthesis (``1_synth.v``)
     - e48e7da85f056285
     - e48e7da85f056285
     - yes
   * - floorplan
     - eb365954c2474d24
     - eb365954c2474d24
     - yes
   * - global placement
     - a2339291959f8c1c
     - a2339291959f8c1c
     - yes
   * - placement
     - a505707a6cc94b7c
     - 1342c1041170c293
     - no; equal summaries (setup -11.7 ps, hold +16.6 / +1.8 ps)
   * - clock tree
     - cd587812a5745866
     - cd587812a5745866
     - yes
   * - global route
     - f9b0bec9931a9d0f
     - f9b0bec9931a9d0f
     - yes
   * - detailed route
     - 3190c29a49900ff3; violations 32,120, 5,823, 4,416, 184, 8, 0; 814,221 um, 1,036,186 vias
     - 3190c29a49900ff3; the same passes, wire and vias
     - yes

The placement's database differs between the two machines while the tree stage made from it is equal, byte for byte. Two more placements from run 32's global placement on this machine gave run 32's database again, and the DEF written from one of them equals the DEF of run 32's placement. Run 31's placement database is not kept, so its DEF could not be compared, and what differs in it was not found.

Run 31 had also built the commit in the development checkout and in a third clone, whose tree stage databases (cfcfa18cd7611d12) differed from the release clone's (cd587812a5745866). To find what decides that, the tree stage was run six times more from run 32's placement, each in a folder of its own:

.. list-table:: Tree stage from run 32's placement
   :header-rows: 1

   * - run
     - folder and environment
     - threads
     - database
     - DEF
   * - run 32
     - release clone, ``make release``
     - 8
     - cd587812a5745866
     - 9baa0b6deee588f7
   * - a
     - another clone, build folder given as an absolute path
     - 8
     - cd587812a5745866
     - 9baa0b6deee588f7
   * - c
     - as a, with the repair after the tree on one thread
     - 8, repair 1
     - cd587812a5745866
     - 9baa0b6deee588f7
   * - b
     - as a, with one more environment variable of 3,000 characters
     - 8
     - 982580a3d720c77c
     - 9baa0b6deee588f7
   * - d
     - as c, with one more variable of 37 characters
     - 8, repair 1
     - 153e7b0574375dab
     - 9baa0b6deee588f7
   * - n1
     - environment cut to the flow's 11 variables, in a folder of 25 characters
     - 4
     - c4a3cae66bf03d64
     - 9baa0b6deee588f7
   * - n2
     - as n1, in a folder of 50 characters
     - 4
     - cfcfa18cd7611d12
     - 9baa0b6deee588f7

The DEF is the same in all seven. The databases differ with the size of the process's environment and the length of its working folder, and not with the thread count: runs a and c, on 8 threads and with the repair on one, are equal, and n2 on 4 threads gave the database of run 31's development build. Runs a and b already differ in the database saved just before the repair, so the order is set in the tree builder or the balancing, before the hold repair that run 31 suspected. Between a and b, 258 bytes differ, in pairs of values that trade places, as when two entries of a list come in the other order. The DEF writes no such order. Run 31's text comparison listed each net's pins in database order, so two pairs of hold buffers in the other order on their nets, as it reported, fit such a difference; run 31's databases are not kept to confirm it.

This fits lists in OpenROAD that are ordered by memory address: with address randomization off, the heap's layout can still follow the sizes of the environment's strings and of the folder's path. That was not traced in the tool's code. The tools' sources are not part of the flow, so this was not fixed in them, and cutting the environment to a fixed set of variables (n1, n2) did not remove the folder's part.

The global route was run again from n2's tree database, in n2's folder. It gave 0003b582ddc5aa4a, the database of run 31's development build and third clone, and its DEF equals that of run 32's global route (3bd797287a040ec1). So each stage repeats its database from an equal database, and the layout in DEF repeats through the global route from every one of these folders. Whether the detailed route repeats from a database with the other internal order was not run, for time and memory.

The released layout is therefore committed as a DEF (``layouts/seq_top_final.def.gz``, written by ``make layout-def`` from run 32's final database), and ``make restore-layout`` reads it back into a database and fails unless that database writes the same DEF again. The DEF holds every instance with its master, place and orientation, every net with its routed wires and vias, the pins and the special nets, which is what a metal-only change starts from. It does not hold the database's internal order, the timing constraints or the flow's properties; the ECO job takes those from the release's commit.

Not done
--------

- Release 1.1 is not made: the release steps, ``signoff --record``, ``make layout-def``, the pictures and the tag did not run on the three-round database.
- Setup at SS on the three-round database reads -1.0 ps in the flow's summary, against +7.9 ps in release 1.0. Raising the ECO rounds' setup margin, or a fourth round, was not tried.
- The tree stage's database order still varies with the environment and the working folder, and the detailed route from the other order was not run.
