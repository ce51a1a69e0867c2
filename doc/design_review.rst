Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, timing across boundaries and
corners, clocks, power, and the design's own hazards. R1 to R16 are the
findings of the first review, and S1 to S5 those of the second review of the
plan. M1 and M2 come from the memory fault list in the design specification
(Test) and from its reading, by a reader who had no part in it, against the
BIST controller and collar RTL, the macros' datasheets and the kit's
netlists. M3 and M4 come from the mutants that survived the fault cases and
from the BIST port monitor that answers them. P1 and P2 come from the split
of release 1.2's power and area by unit and kind (run power-1). B1 to B9
come from a review of the release 1.5 change (clock-gated BIST collars, a
physical background and spare cells) before its RTL, by a reader who had no
part in it, who worked the March sequence cycle by cycle for all three
macro types. Every fix is in the design specification. The Status column gives the
result and the run record that holds it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 27 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A cold tile misses on its first pixel, and a stall that holds A_MEN
       also blocks the fill that would end it
     - serious
     - The stall holds only the read enables (A_MEN with A_REN), and fill
       writes go on
     - RTL stall assertion in all bench runs, workload (each tile starts
       from an empty cache), Murphi models (``make model``)
     - passes (bench-1, model-1)
   * - R2
     - With W = 2, entry 2 of the previous-row buffer still holds post
       (2, 0) when cell 1 of row 1 needs post (2, 1)
     - serious
     - The last cell of a row also writes entry W
     - edges (W = 1 and W = 2 with three or more cell rows, against the
       reference model)
     - passes (bench-1)
   * - R3
     - A demand fill costs 68 cycles plus the bus latency, and over 128
       more behind a 32-beat height burst on the same ID
     - serious
     - Prefetch of the next cell's rows with a one-cycle hold a beat, height
       bursts of at most four beats issued only with buffer room, RREADY
       high, demand miss as fallback
     - workload (AXI slave latency of 10 cycles or more, stall cycles per
       row filled)
     - passes, 66.9 cycles a row (bench-1)
   * - R4
     - At u = 1023.5 the second neighbour wraps into another slot, and at
       the last frame row a sample fetches the row below the frame
     - serious
     - A pixel is in the frame only when its whole 2 x 2 neighbourhood is.
       Others take FILL and cause no fill.
     - edges (u = 1022.9, 1023.5 and -0.5, v = rows - 1.5 and rows - 0.5,
       reads outside the frame fail the run)
     - passes (bench-1)
   * - R5
     - At three lanes one shared span generator holds the lanes to about
       0.55 pixel a lane a cycle, and the packing wait is miscounted
     - minor
     - One span generator a lane, and the latency counts up to three
       packing cycles
     - resident at LANES = 3 (make target outside sign-off), lane-to-stream
       unit testbench (``tests/lane_stream_tb.sv``)
     - passes at three lanes (bench-1)
   * - R6
     - Start and select written by one Update-DR cross on separate
       synchronizers, so BIST tests the old selection and reports a pass
     - serious
     - Only the request crosses (a four-phase level, see S4). The core
       captures select and inject on it and acknowledges back, and done
       rises after the fail bits are frozen.
     - bist (start and select changed in one Update-DR), resets (each side
       reset in mid-handshake), sign-off clock-domain crossing check
     - bench passes (bench-1); crossings passes 17 of 17 in all four modes
       (logic-1, signoff-1 to signoff-4)
   * - R7
     - A core reset with four bursts outstanding leaves 54 beats owed, and
       the next height burst on the same ID takes them
     - serious
     - ``rst_n`` is the ARESETn of the ``m_axi_`` and ``m_axis_``
       interfaces
     - resets (``rst_n`` in mid-fill and mid-beat with the slave and sink on
       the same reset, tile start in the first cycle after it)
     - passes (bench-1)
   * - R8
     - scan_en was held in all modes, so its tree was never timed and the
       shift paths got no hold repair
     - minor
     - scan_en is free in ``shift``, and the flow's constraints leave
       scan_en free (test_mode too until P2)
     - sign-off timing of ``shift`` at both corners, scan shift simulation
       through each chain on the final netlist
     - scan shift passes on all 14 chains of the final netlist; shift setup
       passes at every corner (+1.167 ns at slow) and shift hold passes
       (+0.048 ns at fast) (route-10, signoff-10; hold missed by up to
       0.20 ns in signoff-4)
   * - R9
     - At three lanes, 16 cycles a post give 0.67 pixel a lane a cycle on a
       tile one cell wide
     - minor
     - The projection unit sustains one post in 10 cycles or less
     - resident (tile one cell wide)
     - passes, 1.000 (bench-1)
   * - R10
     - Fetching post row j + 2 during cell row j reads post row H + 1,
       outside the DEM
     - minor
     - No post row beyond H is fetched
     - edges (1 x 1 tile whose DEM ends at the end of the testbench's
       memory)
     - passes (bench-1)
   * - R11
     - 4,950 flops with 650 in ``s_axil_aclk`` give 9 chains by the total,
       which leaves 614 flops on a core chain
     - minor
     - The count is the sum over the domains of ceil(flops / 550)
     - floorplan and scan check (``make check_floorplan``)
     - passes, 535 flops at most (place-1)
   * - R12
     - A tile start and a BIST start in one cycle are both accepted, and the
       tile runs with A_BIST_EN high
     - minor
     - One arbiter takes both and the tile start wins. The macros get no
       access in the cycle before and after A_BIST_EN changes.
     - bist (both starts in one cycle)
     - passes with two start offsets, the same cycle cannot be forced from the ports (bench-1)
   * - R13
     - Case analysis on A_BIST_EN matches no Liberty arc, so ``bist`` times
       like ``jtag``
     - minor
     - Case analysis on the output of the BIST enable register
     - sign-off timing of ``func`` and ``bist`` (exceptions check)
     - early sign-off passes (place-1)
   * - R14
     - The six taps carry 14.1 to 20.1 mA, so straps sized for 18 mA reach
       67% of the DC limit near the outer taps
     - serious
     - Straps and via arrays near each tap are sized for 22 mA and checked
       against the first IR run
     - supply EM script (``make supply-em``), tap table
     - passes: 11.9 to 18.1 mA a tap at 1.25 times the workload, every
       strap and via array under 48% of the derated limit, and Metal1 at
       81% (VDD) and 60% (VSS), read at the rail's width (route-10,
       signoff-10); in signoff-4 two Metal1 pieces read at the pin finger's
       width failed (108.7%)
   * - R15
     - Only ``clk`` had the double-width trunk and its current check, so
       the other trunks were at minimum width
     - minor
     - All three trunks get the rule and the check
     - trunk script (``make clock-trunks``)
     - passes: every trunk at 2.00 times the minimum width, current at most
       6.3% of the derated limit, after the trunk stage widened the 28
       paths that the router had tapered at pins (route-10, signoff-10; 9
       pieces at minimum width in signoff-3 and signoff-4, 10 in signoff-2,
       50 in signoff-1)
   * - R16
     - The stall budget allowed 0.45 ns of A_MEN setup against about
       0.65 ns at the slew of a 1.1 mm net, and left out the early macro
       clock
     - minor
     - The budget counts both. About 6 ns remain against about 2.5 ns
       needed.
     - sign-off timing of ``func``, and the stall path in the first placed
       timing report
     - passes, +1.49 ns (place-1)
   * - S1
     - Row tags survive into the next tile, so a new frame is sampled from
       old rows. A prefetched row can still arrive after the tile ends.
     - serious
     - Tags are cleared at each accepted tile start after all earlier fills
       have finished. A tile is done only with no read burst outstanding.
     - newframe (consecutive tiles on one frame address with new content),
       Murphi models
     - passes, run newframe (bench-1, model-1)
   * - S2
     - Prefetch for a cell taller than 16 rows evicts the cell's own rows,
       a livelock that a deadlock check does not see
     - serious
     - At most one prefetched row a slot, and none over a row that the
       current or next cell needs. Other rows come by demand miss.
     - steep (cells taller than 16 rows, with a bound on run time), Murphi
       models with a progress check
     - passes (bench-1, model-1)
   * - S3
     - An asynchronous reset of one domain changes the crossing signals at
       any time and corrupts the related domain
     - serious
     - Both edges of ``rst_n`` and ``s_axil_aresetn`` are synchronized and
       clear synchronously, with a notice stage that lets the related
       domain block the crossing first. The minimum lengths include it.
     - resets (each reset alone and together at its minimum length, from a
       random start state and in each cycle of a crossing)
     - passes (bench-1)
   * - S4
     - A reset of one side of a toggle BIST request starts a run that was
       not requested
     - serious
     - Four-phase level request that resets to 0. After ``rst_n`` the core
       accepts a request only after it has seen it low.
     - resets (``rst_n`` and ``trst_n`` alone with the request raised),
       bist, jtag
     - passes (bench-1)
   * - S5
     - Height bursts can cross a 4 KB boundary because the DEM base and
       stride had no alignment
     - serious
     - DEM base and stride are multiples of 16 bytes, and a height burst
       ends at or before the next 64-byte boundary
     - edges (DEM bases at each 16-byte offset), the testbench's AXI slave
       failing any burst over a 4 KB boundary in all runs
     - passes (bench-1)
   * - M1
     - The collar's checkerboard is meant to put opposite values in
       neighbouring cells, but with four words a row and column groups that
       are not mirrored, cells in adjacent rows and cells where two column
       groups meet get equal values
     - minor
     - Release 1.5 adds a third background, the physical one (the value
       XOR A[0] XOR A[2]), after the solid and column backgrounds. A slow
       bridge between physical neighbours, which needs the two cells
       opposite for 16 cycles, joins the fault list as class 5, and only
       the physical background catches it.
     - Class 5 of run faults (every macro holds a slow bridge at a group
       boundary or across adjacent rows once), the fault bench of
       ``make lockstep`` (all four bridge subtypes in each macro type,
       missed over two backgrounds, caught over three), the port monitor's
       check of the physical word at every bit, and the patches
       release_1_4_background and no_physical_compare
     - passes (bench at fe6c0cb, fail bits 0x03ff in all six passes)
   * - M2
     - The first memory fault list had five errors (idempotent coupling
       also needs M5, equal-state coupling between bits of one word needs the
       solid background, the column order and group mirroring are in the
       netlists, so adjacent groups get equal values, and a physical
       checkerboard cannot keep the bit term), six omissions (an address
       reaching no word, single-read faults, coupling between bits of one
       word, A_CLK, injected subtypes narrower than the list) and seven
       wording faults
     - serious
     - The list, the arrangement and the fault classes were rewritten from
       the reading. An address reaching no word, single-read faults and
       coupling between bits b and b+1 became injected subtypes, and the
       subtype now depends on the macro and the seed only, so that every
       subtype of classes 0 to 3 reaches some macro in one run
     - Design specification (Test), run faults
     - fixed in the list, run faults passes with every class in every
       macro (faults-1)
   * - M3
     - The bench judged the memory BIST only through the fail bits, and only
       where run faults put a fault. A collar that writes a wrong bit in one
       background, visits an element's addresses in another order, drops an
       element or sweeps the wrong address range still passes every run
       while its compares agree with what it wrote
     - serious
     - A monitor of each macro's BIST port in the project's macro models
       checks every access of every pass against the specification's
       sequence (operation, address, element order, written word at every
       bit, mask, unknowns, idle edges around A_BIST_EN, early ends,
       selection). The testbench checks from the monitors' counts that
       every selected macro's pass was seen complete
     - Design specification (Test, BIST port monitor), the monitor's own
       bench in make lockstep, four stimulus patches that make run bist
       fail, runs bist and faults on the RTL and in gate simulation
     - fixed (monitor-1)
   * - M4
     - A core reset during a BIST run drops A_BIST_EN at the next edge,
       possibly right after an access, against the datasheet's idle cycle
       before a change of A_BIST_EN
     - minor
     - None in the design. The specification states it, the testbench
       declares the reset to the monitors, and run bist now resets in mid-pass
       and requires every macro's window to end early
     - run bist (rst_n in mid-pass, ten windows ended early on the RTL and
       both netlists)
     - accepted: a BIST run overwrites the words anyway, so nothing can
       rely on a macro's contents after a run, whole or ended
   * - P1
     - Each lane read all four line-cache banks in every active cycle,
       while a bilinear pair needs both word-parity banks only when it
       straddles a word (x mod 8 = 7), so 2.25 reads a sample on average.
       The eight macros drew 38.2 mW of release 1.2's 89.1 mW.
     - minor
     - Each lane enables both row parities and the other word parity only
       for a straddling pair, from a need registered in the address stage,
       and the capture registers of a bank are clocked only after its read
     - RTL assertion in every bench run that each macro's read enable
       equals its lane's need. Reading all four banks or never the
       straddled word makes it fail in run workload and others. A capture
       clock checker beside each gate, in the bench and in the mutants'
       simulations, requires a gated clock pulse in the cycle after each
       read of the bank and in no other cycle outside scan shift. A gate
       enable stuck at 1 at its register or at the gate cell's pin
       (mutants 20 and 23) makes it fail in run newframe
     - passes (make bench at the change, bench_cycles unchanged at 13,071;
       mutants 20 and 23 caught, run mutants-5)
   * - P2
     - The flow's constraints left test_mode free, so repair worked on paths
       from a static input that sign-off never times, since every mode holds
       it by case analysis
     - minor
     - The flow's constraints put a false path on test_mode. The interface
       allows a change only while both inputs of each reset bypass agree.
     - RTL assertion in rect_reset_sync in every bench run, and
       ``make reset-bypass``, where a legal change passes and two illegal
       ones fail on the assertion
     - passes (make reset-bypass, make bench)
   * - B1
     - Verilator stops the simulation at the port monitor's first $error,
       so a patch that changes the sequence (release 1.4's two backgrounds,
       for example) fails on the monitor before any fail bit is read, and
       shows nothing about the faults that it lets escape
     - medium
     - In run faults the monitors report with $display, every pass reads
       and prints the fail bits by macro beside the monitor's deviations,
       and the run fails at its end. The patch no_physical_compare keeps
       the stimulus right and drops the collar's compare in the physical
       background, so run faults can fail only through the bridges it
       misses.
     - Sign-off's faults check on every patch, with the fail bits by pass
       and macro in the release record
     - passes (sign-off's faults check, 14 of 14 at commit 7c31aba: no_physical_compare
       fails run faults through the class 5 macro of each pass alone, with
       no monitor deviation)
   * - B2
     - A pass grows from 20 W to 30 W accesses and run faults from five
       passes to six, so the twelve runs pass sign-off's 40 s, and the
       testbench's pass limit of 10,496 cycles would cut off every
       15,600-cycle pass
     - medium
     - The pass length and limit follow 30 W (15,360 cycles and 1,024
       more). Six passes are the fewest that put every class in every
       macro. The bench time is stated in the specification (Fault cases).
     - bench (runs bist and faults pass), sign-off's bench note
     - accepted: 56 s noted at fe6c0cb, against 55 s for release 1.4's
       bench on the same loaded machine. Sign-off notes it and does not
       fail it.
   * - B3
     - With the default seed each 256-word macro holds only one of the four
       slow-bridge subtypes in run faults, so "caught in every macro" rests
       on one subtype per macro type
     - medium
     - The fault bench injects all four subtypes in each of the three macro
       types over two backgrounds (all missed) and over three (all
       caught), and holds the 16-cycle threshold
     - ``make lockstep`` (fault bench), ``make lockstep-broken``
       (thresholds of 15, 17 and 1 cycles fail)
     - passes (make lockstep at fe6c0cb)
   * - B4
     - In the lower half of the word the neighbour of column 3 of bit b is
       column 0 of bit b - 1, not b + 1, and at the two middle bits the
       plan's pair sits across the row decoder
     - low
     - The model pairs b - 1 in the lower half and b + 1 in the upper, and
       refuses a pair that are not neighbours. The specification (Array
       arrangement) says so. Detection is unaffected, because the physical
       background makes both pairs opposite.
     - ``make lockstep`` (fault bench)
     - passes (make lockstep at fe6c0cb)
   * - B5
     - Spare scan flops left off the chains fail the project's own scan
       checks, which require every sg13g2_sdf* flop on a chain
     - medium
     - The floorplan check and the scan shift simulation leave out a scan
       flop whose clock pin is on a tie cell, and a spare_groups item
       checks the groups against the spare stage's report
     - ``make check_floorplan`` and ``check_floorplan_broken`` (a spare flop
       put on clk and a spare gate moved must fail), scan shift on the
       final netlist
     - passes (check_floorplan and check_floorplan_broken in CI at 925f9e3,
       scan shift on route-17's final netlist, and the spare_groups item on
       route-17's final database)
   * - B6
     - The controller's new sequencer gate had no checker in the plan, so
       its enable stuck at 1 would cost only power and go unseen
     - low
     - The sequencer gate has a rect_gate_check of its own, kept whole in
       sign-off's mutants
     - every bench run, sign-off's mutants
     - passes (sequence_gate_stuck_high fails run bist through the
       controller's checker alone, faults check at 7c31aba)
   * - B7
     - After an injected run and a core reset, MBIST_STATUS reads 0 fail
       bits, because the reset clears done and the TAP captures the fail
       bits only while done is high, while the collar's comment and the plan
       said the flags stay readable
     - low
     - The interface specification and the RTL comments say that a core
       reset hides the fail bits until the next run ends. The behaviour is
       release 1.4's and is kept.
     - None: no bench check reads MBIST_STATUS after a core reset, because
       the testbench is changed only where the collar change needs it
     - accepted, documented and not tested
   * - B8
     - With the physical background, the rebased no_checkerboard lets only
       class 4 escape, no longer class 1 (an address reaching no word),
       because consecutive words are still complementary under A[0] XOR A[2]
       except from 4k + 3 to 4k + 4, where the down elements catch it
     - low
     - The patch table (Fault cases) gives each patch's escapes as the fail
       bits of its run show them
     - Sign-off's faults check, the fail bits by pass and macro of each
       patch's run
     - passes (faults check at 7c31aba, every printed fail bit as the
       cycle model predicts)
   * - B9
     - The plan gave no measure for the collars' goal of 0.6 mW in a
       workload without BIST
     - low
     - Sign-off's power on the workload, split by unit with
       ``scripts/power_tables.py``, gives the collars' row, and the
       release record compares it with release 1.4's 6.18 mW
     - Sign-off's power item on release 1.5's layout
     - passes on route-17: the collars draw 0.130 mW in the workload
       (record route-17). Route-17 failed sign-off for another cause, so
       release 1.5's own figure is still to come
