place-1: first placement of the full design
===========================================

Commit 96afc46 with the pair select of commit 2aefb60, ``make place``
(8 threads), slow corner, flow constraints (scan_en and test_mode free),
5% derates, 0.25 ns setup uncertainty, parasitics estimated from placement.

Setup slack is -0.32 ns (TNS -1.23 ns, 18 endpoints), within the trial
target of -0.42 ns. Utilization is 52.0% at the floorplan and 55.9% placed,
on a core of 2592.96 x 1610.28 um (die 2613.12 x 1632.96 um, 1.6 : 1).

.. image:: place-1.png
   :width: 600

Earlier runs
------------

Four earlier runs of the same RTL family stopped before this one:

.. list-table::
   :header-rows: 1
   :widths: 10 20 16 54

   * - Run
     - Stage reached
     - WNS / TNS (ns)
     - Cause and fix
   * - 1
     - detailed placement fails
     - -2.34 (global)
     - scan_en paths at 8.333 ns, and 263 repair buffers over fenced macro
       columns. The flow now times scan_en with a multicycle of 3 (shift
       runs at 40 ns) and moves such buffers into the nearest fence.
   * - 2
     - detailed placement fails
     - -12.66 / -2590
     - Fanout trees of buf_1 at 1.4 ns a stage. The flow now repairs to
       0.75 ns slew and runs repair_timing.
   * - 3
     - detailed placement fails
     - -0.84
     - One tie cell drove every reset pin of the registers without reset
       (68 ns slew), which repair_tie_fanout fixed. The worst paths ran from
       the lane's capture controls through a 256-bit select across 0.8 mm
       (8.59 ns arrival).
   * - 4
     - detailed placement fails
     - -0.02 (repair)
     - The SDC query for the BIST enable also matched a tie cell.
   * - place-1
     - placed
     - -0.32 / -1.23
     - The pair select moved into the channels (RTL, commit 2aefb60).

Worst paths
-----------

The ten worst setup endpoints, from ``build/flow/reports/4_place_timing.txt``:

======= ================================================ =================
Slack   Endpoint                                         Start
======= ================================================ =================
-0.323  g_lane[0].u_lane.u_bilinear.select_twist[8]      channel b pair
                                                         select of lane 0
-0.292  g_lane[0].u_lane.u_bilinear.select_twist[9]      same
-0.215  g_lane[0].u_lane.u_bilinear.select_twist[7]      same
-0.157  g_lane[0].u_lane.u_bilinear.select_twist[5]      same
-0.120  g_lane[0].u_lane.u_bilinear.select_twist[6]      same
-0.119  g_lane[0].u_lane.u_bilinear.select_twist[4]      same
0.037   g_lane[1].u_lane.u_bilinear.select_twist[8]      channel a pair
                                                         select of lane 1
0.087   g_lane[1].u_lane.u_bilinear.select_twist[9]      same
0.092   g_lane[1].u_lane.head[118]                       span generator 1
0.110   g_lane[0].u_lane.u_bilinear.out_pixel[4]         bilinear stage 2
======= ================================================ =================

The worst path starts at ``capture_word_parity`` in the channel, buffers it
to 16 select loads (0.9 ns), selects the pixel pair (1.7 ns), crosses to
the spine (0.7 ns) and then spends 4.0 ns in the three-term sum of
``select_twist``::

    0.324  0.324 ^ ...g_bank[2].g_pair.u_pair.capture_word_parity/Q
    1.236          ^ place18639/X (sg13g2_buf_1)
    2.967          ^ ...g_pair.u_pair.cell_450/Y (sg13g2_nand2_2)
    3.624          ^ place14190/X (sg13g2_buf_2)
    8.052          ^ ...u_bilinear.select_twist[8]/D
    7.729            data required time
   -0.323            slack (VIOLATED)

The next step is to split that sum, since the latency budget of 12 cycles
is already used in full (the lane-to-stream bench measures 12).

The stall path, from ``u_row_tags.advance_q`` to the lane registers, has
+1.49 ns. The SRAM read-capture paths have +0.69 ns (512x64, worst of the
eight), +1.75 ns (256x48) and +1.89 ns (256x32).

Not checked
-----------

* Hold is -0.47 ns before the clock tree, on the macros' BIST address
  inputs. It is left to the clock tree and hold repair.
* A few pins stay at 1.44 ns slew against the flow's own 0.75 ns limit,
  within the kit's 2.5 ns.
* Global placement reported 27.8% of its routing tiles overflowed in its
  routability estimate. No global route was run.
* The repair inserted 8,664 tie cells for the reset pins of the scan
  flops that have no reset in the RTL.
* The core grid of this run has Metal1 rails and TopMetal1 straps only.
  Metal5 straps over the rows stopped pdngen with PDN-0179 (it cannot
  repair the channels it sees beside straps parallel to the rails). The
  flow now builds them as a grid of their own (run place-2). No IR or EM
  figure exists.
