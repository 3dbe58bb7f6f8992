# RMSC remosaic engine

RMSC is a quad-pixel remosaic engine with phase-disparity compensation for a phone camera ISP. It takes a vertical
stripe of a quad-Bayer frame as two 12-bit subpixels a cycle, estimates the disparity between the subpixels under each
microlens on 16x4 blocks, shifts every subpixel into registration and remosaics the stripe to standard Bayer at two
pixels a cycle. It is one flat ASAP7 block at 1.125 GHz with ten 256x128 line-buffer SRAMs, two 256x32 map SRAMs, full
scan, March C- memory BIST under a JTAG TAP, and AHB-Lite registers.

![Routed layout](doc/routed.png)

The picture is run r28's sign-off database (stage `final_swap`: routed, filled, after the routing-free hold ECO, the
net renames and the listed threshold-flavour swaps), made by `make picture-routed` at commit 7e237b9 with the filler
cells left out. The SRAM row runs along the north edge in five facing pairs, with the two map SRAMs stacked a halo
apart at its east end, and the logic fills the area below it.

**Status: signed off, SIGNOFF PASS for `rmsc` (run r28, stage `final_swap`, commit 7e237b9).** Run r28 built the
whole level with one `make final` from an empty build folder in a clean clone of commit 6e1a81a (2 h 05 min), which
carries the TAP mend: the instruction and the BIST start request change on the falling edge of `tck` in Update-IR
and Update-DR. Its routed database missed setup by 5.30 ps, and the listed threshold-flavour swaps of
`flow/eco_swaps/final.txt` (73 cells, no routing) close that and the hold misses that the first two sign-off runs
found. `RECORD=1 make signoff` at commit 7e237b9 then gave SIGNOFF PASS with 28 checks passed, and our own steps passed
(eleven in that run; the net renames' bad case ran after it, since `scripts/signoff.sh` then ran it for stage `final`
alone, which commit eb8e609 mends). The record is `runs/r28_tap_update.rst`. Release 1.7 (tag `v1.7`,
`doc/release-1.7.rst`) goes out from this database. The RTL last changed at commit 6e1a81a, and the outline is frozen
at 336.6 x 168.3 um (56,650 um2).

## Targets and results

Every figure below comes from run r28 (`runs/r28_tap_update.rst`: `make final` from an empty build folder at commit
6e1a81a, then stage `final_swap` and `RECORD=1 make signoff` at 7e237b9; results in
`build/signoff/rmsc_final_swap/`, sign-off's figures in `runs/signoff.csv`) unless a row names another source.

| target | limit | measured | source |
|---|---|---|---|
| pixel clock, setup, every mode | 888.88 ps, slack not negative | met: +12.45 ps at the slow corner in the functional and BIST modes, after 66 data-path cells went to SLVT (-5.30 ps before, on three resampler FIR sums); +308.7 ps in shift and capture | sign-off `slack`, `make final-timing` |
| hold, every mode | not negative | met: sign-off's worst +1.68 ps; our report's worst +0.31 ps at the fast corner in capture, +2.24 ps in the other modes; sign-off had found -0.62 ps (hold) and -0.61 ps (removal) in shift and capture, and then -0.041 ps (removal), each closed by listed swaps | sign-off `slack`, `make final-timing`, `flow/eco_swaps/final.txt` |
| `scan_en` in capture | setup and hold at the SE pins on its `tck` budget | met: 17,802 SE pins, setup +2,612.4 ps and hold +44.2 ps (slow), +3,794.9 ps and +15.4 ps (fast) | `make final-timing` (sign-off times capture with `scan_en` free) |
| SRAM pins | setup and hold met | worst over all SRAM inputs: setup +83.0 ps, hold +94.4 ps (slow); +420.4 ps and +14.1 ps (fast), functional and BIST modes; estimates | `make final-timing` |
| clock trees | port registers within 5% or 30 ps of the mean arrival; clock-pin slew at most 60 ps (typical) | 32 of 32 items; mean insertion at the slow corner pix_clk 427.2 ps (spread 42.2 ps), fab_clk 425.8 ps, tck 463.8 ps, SRAM clock pins 426.8 ps | sign-off `clocks`, `make clock-report` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met in every mode and corner | sign-off `electrical` |
| throughput, first to last output beat | at least 2.0 pixels a cycle | 2.0 | sign-off `goals` |
| disparity latency | at most 12 cycles | 10 cycles | `scripts/check_latency.sh` (CI) |
| static IR drop at the workload's power | at most 2.4% (3% at 1.25 times peak) | VDD 1.72% (10.8 mV), VSS 1.20% (7.6 mV), estimate; workload power 100.2 mW at the slow corner | sign-off `power`, `ir` |
| SLVT share of cells | at most 32% | 4.3% of the routed cells | `make check-slvt` |
| cells | 50,000 planned, 100,000 locked | 89,611 synthesized (sign-off's count), 94,647 in global routing's last cell report, with the tree, hold and repair cells | synthesis, global routing, sign-off `size` |
| utilization at placement | 54% at RTL freeze | missed: 54.4% (listed) | `scripts/check_floorplan.tcl` on run r28's placed database |
| global routing | no overflow | 0 overflow | global routing |
| detailed routing | no violation | no marker after six passes (17,729, 3,636, 74, 8, 8, 0; 32 minutes); none by sign-off's checker | router, sign-off `routing` |
| DRC and LVS of the GDS | no marker, no short | DRC: no marker in a judged rule (108,357 stock markers in 20 rules that the kit's own cells break, not judged); LVS: no short, no open | sign-off `drc`, `lvs` |
| scan | 16 chains within 2%, lockup latches | shift through every chain passes on the final netlist, and fails on chain 3 alone with chain 3 cut | stitch, `make scan-shift`, `scan-shift-bad` |
| memory BIST through the TAP | all twelve SRAMs pass; a fault is located | passes on the routed netlist; the planted fault reports macro 3, address 77, bit 5 | `make bist-netlist`, `bist-netlist-fault` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 17 of 17 items, 3 of 3 coverage items, 2 of 2 mutant items (mutants 28 and 105 survive, listed) | sign-off |
| gate-level simulation, equivalence | bench on both netlists; final equals synthesized | pass (24 of 24; equiv and rtl 6 of 6) | sign-off |
| flow time | `make signoff` whole inside a session, aim 6 hours | run r28: 2 h 05 min from an empty build folder to `final` (synthesis 204 s, global placement 920 s, tree 1,111 s, global routing 823 s, router 1,955 s at 42.1 GB, hold ECO 877 s), the swaps 200 s, sign-off with our own checks 44 minutes | run r28 |
| four modes at two corners after routing | SIGNOFF PASS | SIGNOFF PASS, 28 passed (lock, size, structure, design, bench, coverage, equiv, rtl, gatesim, crossings, placement, lvs, grid, power, drc, macros, mutants, electrical, parasitics, corners, slack, ir, constrained, exceptions, clocks, sdc, routing, goals) | sign-off |

Power, IR drop and every slack at an SRAM pin are estimates, since they rest on the typical-only SRAM Liberty and the
specification's SRAM power figures.

## What is closed and what is open

Closed: specification, interface and design review; bit-exact reference model; full RTL at size; a self-checking
testbench with coverage and mutants, in CI; constraints for the four modes; the flow through `make` from the RTL to
GDS; the frozen outline; detailed routing with no marker; LVS and DRC; timing in every mode at both corners, clock
trees and the electrical rules; SIGNOFF PASS for `rmsc` on run r28's database, built by one `make final` from an empty build folder and the listed swaps; scan shift and memory BIST simulations on the
routed netlist, each seen to fail on a bad input; scan, SLVT, utilization, latency, routed timing, net name and
power-comparison checks of our own, each seen to fail on a bad input; the routing-free hold ECO as a flow stage
(`flow/eco_hold.tcl`) and the listed-swap stage (`flow/eco_swap.tcl`, seen to stop on a swap that would change the
layout); the hand-off views (`make handoff`: GDS, LEF, Liberty at both corners, netlists, SPEF, a standalone SDC for
each mode and corner), each read back and seen to fail on a damaged view, built from run r28's database (release 1.7).

What run r28 closed (`runs/r28_tap_update.rst`):

- TAP update edge: the instruction and the BIST start request are the latched parallel outputs of their registers and
  now change on the falling edge of `tck` in Update-IR and Update-DR (commit 6e1a81a), as IEEE 1149.1 has it. A BIST
  request that `trst_n` clears just after Update-DR, or one made with `tck` then stopped low, starts its run. The
  bench test `bist_update` (in `+test=framing,bist_update`) fails on the RTL before 6e1a81a and passes after it, and
  `make bench-bad` keeps the failure as the case `late_update`. The interface specification and integration notes
  give the edge, the time to done counted from it, and what the RTL does with a rise shorter than the 2 `pix_clk`
  cycles of the `BIST_CTRL` rule.
- Layout: a new whole run from an empty build folder (2 h 05 min to `final`), routed with no marker. Its setup miss
  (-5.30 ps on three resampler FIR sums) and sign-off's hold misses in shift and capture (down to -0.62 ps) are closed
  by 73 threshold-flavour swaps on the routed database (`flow/eco_swaps/final.txt`, stage `final_swap`, no routing).

What runs r26 and r27 closed (`runs/r26_r27_bist_status.rst`):

- BIST status at `pix_rst_n`: the BIST fields of `STATUS`, `BIST_FAIL` and `STRIPES` read 0 once the reset has
  crossed to `fab_clk` and stay 0 through the release (the crossing's held count clears on the synchronized pixel
  reset). The bench test `bist_reset` fails on the RTL before commit 6065043 and passes after it.
- `BIST_STATUS` captures pass only together with done, so no capture reads pass without done. The bench test
  `bist_capture` sweeps Capture-DR in 44 ps steps across the end of a run and fails on the RTL before 6065043.
  `make bench-bad` keeps both failures as damaged copies of the RTL.
- `scan_en` is timed in capture, where it is now free, by sign-off and by the flow's capture hold passes. The routed
  timing report prints its worst SE slack at both corners, and `make final-timing-bad` has a summary whose only miss
  is that line.
- Documents: the interface specification and integration notes give the clock relation (`fab_clk` no faster than
  `pix_clk`), the events that `pix_rst_n` may lose, the crossing time into `STATUS` and `STRIPES`, `STRIPES` after
  each reset, the configuration window's reference edge, `BIST_ACTIVE`, unused bits, `BIST_CTRL` at Capture-DR and a
  request cleared before its run, Test-Logic-Reset by TMS, and a bound on the BIST time.
- Layout: main's pixel tree (clock gates as leaf drivers of one register tree, runs r20 to r25) routed and signed
  off for the first time. Against release 1.5 (run r19) the clock power of the workload fell from 28.2 to 12.2 mW and
  the total from 115.9 to 100.3 mW, with each line buffer SRAM now counted at 3.99 to 4.01 mW; the pixel tree spread
  fell from 83.8 to 40.4 ps; global routing ends with 93,710 cells against 99,981; the router needs 36 minutes
  against 84.
- Placement at 53.9% of the core, inside the 54% from which the outline was frozen (r19: 54.3%).
- The final stage renames the 290 nets that the tree stage names after their buffers (`flow/net_names.tcl`, with
  `make net-names-bad`), and the netlist simulations have models for every clock gate strength.

The swap list of this layout, `flow/eco_swaps/final.txt`, is part of the build: `make signoff` takes stage
`final_swap` by default, and the list names run r28's cells, so the stage stops on any other layout. ECO scripts that
this layout does not need stay in the tree, outside the build and CI: the threshold-flavour swap lists
`flow/eco_swaps/r12.txt` (run at commit c02e24f on run r12's database), `r15.txt` (commit 2ad2904, run r15's
database) and `r17.txt` (commit 5d4331d, run r17's database), each taken by `make SIGNOFF_STAGE=NAME_swap`.

What runs r16 to r19 closed (`runs/r16_r17_map_halo.rst`, `runs/r18_signoff.rst`, `runs/r19_rebuild.rst`):

- Flow: one `make signoff` from an empty build folder at commit 9f86bd6 (run r19) rebuilt run r18's database byte
  for byte and gave SIGNOFF PASS, so the signed-off database no longer rests on two makes in one build folder.
- Documents: the plan's floorplan, clock tree, SRAM clock lead, SRAM pin slack, power and IR figures and the
  integration notes' pin, port timing, clock, strap, scan and BIST figures now come from the signed-off database
  (runs r18 and r19) instead of runs r08 to r15.

- Routing: the lower map SRAM sits a halo below the upper one (commit 843c56b), which removed r15's one M4 marker;
  r17 and r18 routed with no marker.
- Clock slew: the tree builder's clustering had put two registers of a gate copy 72 um from their leaf buffer and
  40 um from its sibling, and the routed net gave them 62.3 ps at the typical corner (r17). The tree stage now moves
  such registers to the nearer sibling leaf (commit 72b0520); r18's worst clock-pin slew is 36.1 ps.
- Hold after routing: routing takes 5 to 10 ps of the 10 ps hold margin on a few transfers from the line buffer's read
  registers into the window's gate copies. The flow's hold ECO swaps clock cells of the capture path (leaf buffer,
  then the gate copy's root buffer and ICG copy) to SLVT for every endpoint under 0.5 ps, keeping a swap only where
  the mode's hold deficit falls and setup stays at 2 ps or above (commits 8e52cc4 and 5983c0a); in r18 it took hold
  from -2.06 ps to +0.59 ps with 13 swaps and setup unchanged at +11.6 ps.
- The tree stage's setup repair runs without pin swaps, which crashed on the dont_touch reset stem (ODB-0372, run
  r16).

What runs r09 to r15 closed by class (`runs/r09_rebuild.rst`, `runs/r11_router_passes.rst`,
`runs/r12_current_flow_routed.rst`, `runs/r15_whole_build.rst`):

- Routing: the router's passes 0 and 1 leave 19,744 and 4,995 markers, and its third pass takes them to 78 and the
  fourth to 2. Earlier runs were cut by a time budget after pass 1 because each pass took one to two hours on the
  earlier machine; on this machine the whole router takes 81 minutes. With it the 1,208 LVS shorts and 110 DRC markers
  of r12 are gone.
- Timing: the flow's SDC no longer bounds pixel and AHB ports into `tck`-clocked registers, and hold is repaired in
  each mode's own SDC after the tree and after global routing. The reset synchronizer's pins get their own branch of
  `pix_rst_n` before hold repair, which closed r11's -29.1 ps on the bound to `m_axis_tvalid`. The one hold miss that
  routing leaves (-0.028 ps in r15, -0.14 ps in r12) is fixed by swapping the capture leaf's clock buffer to SLVT, which
  needs no routing. Our routed timing summary printed r15's miss as -0.0 and passed it; it now prints three decimals
  and takes any figure with a minus sign as negative, with r15's summary as a bad case.
- Electrical: slew repair on global routes aims 20% under the limit and runs again after each mode's hold repair;
  r11's 24 to 34 slew misses are gone.
- Hold cells: the scan chains are reordered by clock leaf once the tree is built, which took 2,589 of 7,481 hold cells
  out.
- SRAM timing: every SRAM pin meets setup and hold in every mode at both corners as built, so the SRAM clock leads stay
  as they are and the collars' merged input registers are kept (`doc/plan.rst`).
- Test structures: every scan chain ends on a test clock flop, so `scan_out` needs no crossing entry; scan shift and
  BIST pass on the routed netlist with their bad cases.
- Power and IR drop run inside the whole sign-off run and pass.

Open (each in `signoff/pending` with its figure, unless it says otherwise):

- Utilization at placement: 54.4% in run r28, over the 54% from which the outline was frozen (r27: 53.9%). Global
  placement's timing-driven repair added 478 um2 against r27's 236 um2 on about the same synthesized area; no run has
  tried to bring it back (`floorplan_utilization`).
- Hold margin: thin at the fast corner in every mode (sign-off's worst +1.68 ps, our report's +0.31 ps in capture). The port budgets of the test modes count from the
  register nearest the mean clock arrival, and that register changed when the first hold swaps moved 259 registers'
  clocks, which made a new miss; our routed timing takes another reference than sign-off and passed paths that
  sign-off failed (`runs/r28_tap_update.rst`). Not in the pending list, since sign-off passes.
- Setup came only from threshold swaps: routed, r28 missed by 5.30 ps, and the 66 SLVT swaps give +12.45 ps. The
  timing ECO stage that adds cells has not run on a routed database (`eco_not_run`), and global routing's mode
  sessions put setup below the flow's session (`grt_mode_setup`, bist -13.3 ps against +8.3 ps).
- Hold buffers: 2,516 at the tree stage and 222 after global routing (2,738) against release 1.5's 4,145 at the tree
  stage (`gate_copy_hold`).
- CI time: 31 minutes (1,830 s, 26 steps passed) in a clean clone of commit 7686dbe with an empty HOME, beside a
  sign-off run and the hand-off views, against an aim of 20; synthesis, global placement and placement run in a row,
  and global placement spends most of its time in one single-threaded step.
- The vertical colour leak of the resampler (design review S1); 89,611 synthesized cells against the planned 50,000
  (inside the locked 100,000); mutant 28, which only moves a synchronizer's latency and which the bench cannot reach
  without looking inside the design; mutant 105, equivalent by a hand argument that a formal attempt closed only for
  one stripe width.
- Interface rows found too loose while the documents were checked against the RTL, not changed: a `tuser` beat on the
  edge where the sequencer takes a BIST request starts the stripe, so "BIST wins" holds only to within one `pix_clk`
  cycle; a register written twice behind a running stripe may also be taken as a mix, not only in consecutive cycles;
  the 16-cycle configuration window assumes `fab_clk` of at least about 113 MHz. The BIST status mend relies on
  `pix_rst_n` held low for more than three `fab_clk` cycles, which the integration notes state and nothing checks.
- The figures in the plan, the integration notes and the implementation notes (insertion delays, pin and SRAM slack,
  power, IR drop) still come from release 1.6's database (run r26b) and name it; they have not been measured again on
  run r28's.
- The tree stage names each free-cluster buffer and its output net alike; the final stage renames the nets, and the
  tree stage itself is unchanged (not in the pending list, since nothing fails).

Only SIGNOFF PASS from `signoff run` counts as signed off; nothing in this repository stands in for it.

## Building and testing

The tools are those installed on the machine: Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog,
Python 3 with NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command (`scripts/ci.sh`, independent steps side by side on pinned cores): model tests, four-state start and its bad case, latency and its bad case, sign-off of function (lock, design, bench, coverage, mutants), the flow through placement with placed timing, IR drop and the floorplan check, utilization, SLVT, scan and pending-list checks with their bad cases, the power comparison and its bad case, and `signoff run --early` on the placed database |
| `make signoff` | the whole level to GDS (stage `final_swap`: `final` with the swaps of `flow/eco_swaps/final.txt`), then `signoff run signoff/rmsc.toml` and our own checks on the routed design beside it: routed timing in every mode at both corners (with `scan_en`'s SE slack in capture), SLVT, clock report, scan shift and BIST on the routed netlist with their bad cases, four-state and the net renames' bad case (`scripts/signoff.sh`) |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `final`, `eco` | flow stages, each with its database under `build/rmsc/`; `route` is the whole detailed router in one session, pass by pass (`ROUTE_BUDGET_S=N` or `ROUTE_PASSES=N` writes its database after N seconds or N passes and fails the stage), `final` adds fill (`filled.odb`), runs the routing-free hold ECO on it (`flow/eco_hold.tcl`, one session a mode; its swaps in `build/flow/reports/eco_hold_MODE.txt`) and renames the nets that share a name with an instance (`flow/net_names.tcl`), giving `final.odb`, writes the GDS and the netlist and reports routed timing in every mode at both corners, and `eco` is the timing ECO that adds cells and routes them; `route_first` is the router's first pass alone, filled as `first.odb` |
| `make route-continue`, `route-continue-bad` | the router continued on a routed database that a budget left with markers (`ROUTE_IN`, its marker report `ROUTE_MARKERS`, schedule entry `ROUTE_FROM`; run r13), and its two bad cases (a global route without wires, a missing marker report) |
| `make signoff SIGNOFF_STAGE=first`, `SIGNOFF_STAGE=eco` | the same on the router's first pass with fill (`first.odb`, results in `build/signoff/rmsc_first/`) or on the timing ECO's database, in place of `final_swap` (`build/signoff/rmsc_final_swap/`); `SIGNOFF_STAGE=final` takes the database before the listed swaps; any other name takes `build/rmsc/NAME.odb` as it lies, as runs r11 and r12 did with `r11` and `r12`, and `NAME_swap` is `NAME.odb` after the threshold-flavour swaps of `flow/eco_swaps/NAME.txt` (`flow/eco_swap.tcl`, no routing; `make eco-swap-bad` shows it stopping on a swap that would change the layout); `make handoff` and the pictures take the same variable |
| `make timing`, `make ir` | placed timing in the four modes, static IR drop on the placed grid |
| `make check-floorplan`, `check-scan`, `check-slvt`, `clock-report` | floorplan, scan, SLVT and clock-tree checks of our own |
| `make scan-shift`, `bist-netlist`, `bist-netlist-fault`, `four-state` | scan shift, memory BIST and four-state simulations |
| `make power-compare`, `make power-sources` | workload against BIST power, and the bump feed points for sign-off |
| `make handoff` | the hand-off views of the routed database in `build/handoff/`, each read back (`handoff-check-bad` shows each read-back failing on a damaged view) |
| `make final-timing-bad`, `net-names-bad`, `bench-bad`, `listed-misses-bad` | bad cases of the routed timing check (run r08's summary with negative slack, run r15's with a miss printed as -0.0, and one whose only miss is `scan_en`'s hold), of the final stage's net renames (an instance named after a port net), of the testbench's own checks and of the pending-list matching of our floorplan check |
| `make cases`, `make picture`, `make picture-routed` | test cases from the model, the placed and the routed layout pictures |

`build/` may be a link to a folder outside the checkout; a stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, physical implementation, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and its helpers, SRAM models |
| `model/` | bit-exact reference model and case generator |
| `tests/` | generated cases, unit harnesses, scan, BIST and four-state harnesses, damage cases for the checks |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | our own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and run records |
