Release 1.2: flavor ECO timing update and release of RTL ce6d74d
=================================================================

Run 37 finished release 1.2 in the build folder of run 36, which had built RTL ce6d74d from an empty folder and taken it through the three timing rounds, the flavor ECO, the final stage and the GDS (runs/36-start-decision-build.rst). The clone was brought to each new commit in turn, and the content stamps kept every stage up to the third timing round. The machine was the same: 15 cores (AMD EPYC, 2.0 GHz) and 47 GB. Thread counts are the flow's: 8, 14 for detailed routing and the ECO routes, and 6 for each sign-off run.

Flavor ECO summary
------------------

In run 36 the flavor ECO's own summary read -514.2 ps at SS after its first pass and -1,410.0 ps after its second, while its timing report from the same session and the final stage read +15.0 ps. Sessions on a copy of the third round's database (``5_6_eco`` with its extracted parasitics) found the cause.

- Swapping the 40 cells of the stage's list in one go, with no hold slack read between the swaps, gave a worst slack of +15.0 ps at SS, equal to the worst listed path, after 1, 10, 20, 38 and 40 swaps.
- The stage's own loop reads each swapped cell's hold slack before and after its swap. Run that way, the timer's worst slack at SS read -1,321.7 ps after the first pass's swaps, while the worst listed path (``find_timing_paths``, sorted by slack) read +9.8 ps at ``u_slot_mtx.read_ptr[0]``. After the second pass it read -1,410.0 ps against +15.0 ps at ``u_bstore.quad0_bank1.wdata[13]``.
- The timer named ``u_slot_mtx.grants[3]`` D as its worst vertex, whose own setup slack read +35.4 ps. After ``sta::arrivals_invalid`` the same session read +15.0 ps at SS (TNS 0), +206.3 ps at FF and hold +24.9 / +8.8 ps at SS / FF, the final stage's figures.

So the timer's running worst slack went stale after swaps with hold reads between them, and every path figure was right. The stage's decisions came from the listed paths and were right too: the second pass's one endpoint was real (+9.8 ps, under the 10 ps target), and its third pass found no endpoint under the target. Only the loop's stop test and the summary used the stale figure.

Commit d536cc3 ends each pass with ``sta::arrivals_invalid``, so that the next pass and the summary start from a full timing update, and makes the stage fail (FLW-0104) when the worst setup slack at SS differs from the worst listed path by more than 0.05 ps at the end. With the update line removed, the stage on the same database stopped as required: ``The worst setup slack at SS reads -1410.0 ps, the worst listed path 15.0 ps.`` That copy's passes read -514.2 and -1,410.0 ps, run 36's figures exactly.

Release build
-------------

``make release`` at d536cc3 started at 05:08 UTC. The flavor ECO's inputs had changed, so it ran again with its extraction (about 355 s), then the final stage (638 s) and the GDS (39 s), 1,038 s in all.

.. list-table::
   :header-rows: 1

   * - flavor ECO pass
     - run 36 (before the fix)
     - run 37 (d536cc3)
   * - 1
     - worst -1.0 ps, 28 endpoints under the target, 38 cells
     - the same
   * - 2
     - worst -514.2 ps (stale), 1 endpoint, 2 cells
     - worst +9.8 ps, 1 endpoint, 2 cells
   * - 3
     - worst -1,410.0 ps (stale), 0 endpoints
     - not run, since +15.0 ps meets the target
   * - end
     - -1,410.0 ps at SS (stale), 40 cells, 0 undone
     - +15.0 ps at SS, 40 cells, 0 undone

The flavor ECO's database, the final database, its DEF and its netlist are the same byte for byte as run 36's (sha256 9540089ace44781f, 481b5433ed8550ff, ee665d8d1f3608c9 and 31bb6be7f323d857). The GDS and the SPEF differ in their hashes. The SPEF carries the time that it was written in its header. Run 36's GDS was overwritten before it could be compared.

Release steps
-------------

The release steps ran side by side from 05:26 UTC.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - release bars
     - PASS, 3,213 s: ``SIGNOFF PASS seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``make signoff``
     - PASS, exit status 0, 3,635 s: the same sign-off line, and the own checks: floorplan (10 passed, utilization ``start 51.7% of 22,211 um2 free (52% +- 5); this database 62.3%``), scan-check (8 chains of 1,878 or 1,879 flops flushed, 512 bits over 1,943 edges), vt-check (10,343 SLVT of 91,220 cells, 11.3%), xcheck and gate-check (12 runs)
   * - views, views-check
     - PASS, 1,091 s and 387 s. The readback passed on the abstract and the late and early models of both modes at SS, TT and FF (early clock-to-output +0.0 ps from the block's earliest, 21 figures), and failed as required on the moved ``clk`` pin, the late models read as early ones, the cut early model and the two bad scan descriptions
   * - eco-check, first, second and third round
     - PASS: 655, 67 and 15 listed instances; 209, 33 and 21 nets with changed pins; 215, 258 and 119 other nets re-wired by the router
   * - eco-check, flavor ECO
     - PASS: 40 instances changed in flavor, 0 nets with changed pins, 0 nets re-wired
   * - spares-check
     - PASS: 1,680 spare cells the same at placement and in the final database
   * - clock-report
     - PASS, 609 s
   * - scan-capture
     - PASS, 3,645 s: 4 patterns, 60,100 flop values compared, 0 mismatches, 64 of 64 clock gates open in shift; 15,025 chain flops, 20 macros, 224 idle spares

The ECO checks, the spare check and the readback also failed on their bad cases in the same run, as the Makefile requires. The release steps ended at 07:09 UTC with ``0 failed``, after 1 h 44 min, most of it in the views and checks group, whose scan capture took 3,645 s.

Sign-off figures against release 1.1
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 33, RTL 10fcb01)
     - release 1.2 (run 37, RTL ce6d74d)
   * - setup at SS / TT / FF
     - +11.2 / +130.3 / +189.4 ps
     - +15.0 / +143.6 / +206.4 ps
   * - worst setup path at SS
     - ``align_pc[5]`` to ``u_lineq.ptr_copy[6].ptr[6]``
     - ``start_valid`` to ``u_bstore.quad0_bank1.wdata[13]``
   * - hold at SS / TT / FF, func and shift
     - +22.2 / +14.8 / +9.1 ps
     - +24.9 / +15.2 / +8.8 ps
   * - worst hold path at FF
     - ``desc_wr_data[28]`` to the dma0 descriptor macro's ``wd_in[28]``
     - a scan link, ``u_slot_vec.entries[111]`` to ``u_lineq.second_rest[169]`` SI
   * - port-register skew at SS / TT / FF
     - 14.7 / 18.7 / 22.3 ps
     - 19.0 / 20.2 / 24.2 ps
   * - mean clock arrival (sign-off) at SS / TT / FF
     - 348.9 / 258.2 / 207.6 ps
     - 355.2 / 263.9 / 213.0 ps
   * - worst clock slew
     - 39.1 ps at TT
     - 41.3 ps at TT
   * - worst slew at SS / TT / FF
     - 273.4 / 272.3 / 282.4 ps
     - 278.4 / 279.9 / 287.4 ps (``clone28456/A``), limit 320
   * - IR drop VDD / VSS
     - 1.00 / 1.19%
     - 0.90 / 1.10%
   * - power at TT (macros, clock network)
     - 96.8 mW (68.0, 7.5)
     - 96.9 mW (68.0, 7.6)
   * - placed cells, cell area
     - 91,257, 13,652 um2
     - 91,220, 13,645 um2
   * - SLVT share
     - 11.0%
     - 11.3%
   * - wire, vias
     - 814,594 um, 1,038,785
     - 808,622 um, 1,035,322
   * - scan chains
     - 8 of 1,875 or 1,876 flops
     - 8 of 1,878 or 1,879 flops (15,025 flops)
   * - DRC, LVS, routing
     - clean
     - clean (DRC on 100 of 500 windows, LVS without device extraction)

The own clock report on the final database, each corner in a session of its own on the extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 33)
     - release 1.2 (run 37)
   * - register skew, SS / TT / FF
     - 44.1 / 41.9 / 35.7 ps
     - 40.4 / 40.6 / 38.0 ps
   * - mean insertion, SS / TT / FF
     - 373.2 / 275.8 / 193.8 ps
     - 380.0 / 281.9 / 198.8 ps
   * - delay buffers, hold cells
     - 276, 1,108
     - 334, 1,067
   * - clock network power with the timer's default activity, SS / TT / FF
     - 6.58 / 8.23 / 10.88 mW (4.2 / 4.6 / 5.0%)
     - 6.68 / 8.30 / 10.98 mW (4.3 / 4.7 / 5.1%)

Hold at FF is 0.3 ps under release 1.1's and still above the tile's own target of +6 ps. The port-register skew rose by 1.5 to 4.3 ps and stays within the 58.8 ps limit.

Records and layout
------------------

``signoff run signoff/seq.toml --record -j 6`` renewed ``runs/signoff.csv`` from the release database (``SIGNOFF PASS seq: 28 passed``, the record item not applicable in a recording run, 17 figures written). ``make layout-def`` wrote ``layouts/seq_top_final.def.gz`` (17.7 MB), and ``make restore-layout`` read it back to a database that writes the same DEF byte for byte. ``make image`` and ``make floorplan-image`` drew ``runs/layout.png`` and ``runs/floorplan.png`` from the final database.

Build time
----------

From an empty folder to GDS, the stage times of runs 36 and 37 on this machine add up to about 29,100 s (8 h 5 min): synthesis 147 s, floorplan 43 s, global placement 816 s, placement 1,399 s, tree 657 s, global route 909 s, detailed route 7,006 s, first round 6,449 s, second 5,384 s, third 5,247 s, flavor ECO about 355 s, final 638 s and GDS 39 s. Run 32's stages, on a faster 15-core machine, took 3 h 43 min for release 1.1. The release steps took 1 h 44 min here.

Open items
----------

- The release database was not built in one ``make release`` from an empty folder at the release commit. Its stages come from four ``make release`` runs in one folder: ce6d74d to the first round's repairs, 87186a5 in the first round's route, 6e58ef3 from there to the GDS (runs/36), and d536cc3 for the flavor ECO, the final stage, the GDS and the release steps. The stage inputs of these commits are equal up to the first round, whose seed list gained one pin at 6e58ef3, and the flavor ECO's script changed at d536cc3 without changing its database.
- Whether a build from an empty folder repeats this layout was not run. A rebuild is not certain to give the released layout (runs/33), which is kept as ``layouts/seq_top_final.def.gz`` and recovered by ``make restore-layout``.
- The worst setup path at SS, from ``start_valid`` into the store's write data, and the aligner's next-PC recurrence (design review C1) are still the binding paths, +15.0 ps at SS.
- The timing rounds still read the constraints before the extracted wires (runs/33).
- The scan capture's simulation ended about a minute inside its 3,600 s limit (``CAPTURE_SECONDS`` in ``tests/scan/capture.sh``) on this machine, against 1,753 s for the whole step in run 33. A slower machine or a busier one will stop it on the limit, which counts as a failure.
- DRC covers 100 of 500 windows, LVS has no device extraction, and timing through the macros, power and IR drop rest on typical-only SRAM views.
