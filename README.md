# RMSC remosaic engine

RMSC is a quad-pixel remosaic engine with phase-disparity compensation for a phone camera ISP. It takes a vertical
stripe of a quad-Bayer frame as two 12-bit subpixels a cycle, estimates the disparity between the subpixels under each
microlens on 16x4 blocks, shifts every subpixel into registration and remosaics the stripe to standard Bayer at two
pixels a cycle. It is one flat ASAP7 block at 1.125 GHz with ten 256x128 line-buffer SRAMs, two 256x32 map SRAMs, full
scan, March C- memory BIST under a JTAG TAP, and AHB-Lite registers.

![Routed layout](doc/routed.png)

The picture is the routed database of run r08 (commit 1c9a00c), made at a05d636 by `make picture-routed` with the filler cells
left out: the SRAM row along the north edge in five facing pairs with the two map SRAMs stacked at its east end, and
the logic below it. `doc/placed.png` is r07's placed database.

**Status: not signed off.** The RTL is frozen at commit a87fefd and the outline at 336.6 x 168.3 um (56,650 um2). The
last whole sign-off run is r08's (verdict FAIL), and the targets below are its figures unless a row says otherwise.
Run r09 rebuilds the block from synthesis with a fix at the cause of each of r08's failures (`runs/r09_rebuild.rst`)
and had finished the router's first pass at this landing (19,140 markers against r08's 27,675); it has not been
through the rest of the router or sign-off yet.

## Targets and results

Figures come from the runs in `runs/runs.rst`, which gives each run's commit. r08 routed at commit eb12356 and made
the GDS and the whole sign-off run at 1c9a00c; sign-off's power and IR checks and the netlist simulations ran again at
a05d636, which only mends their configuration and models. Its stages up to global routing are r07's, unchanged by
content; the RTL is as of a87fefd. "Sign-off" is `signoff run` on r08's routed
database (`make signoff`, results in `build/signoff/rmsc_final/`).

| target | limit | measured | source |
|---|---|---|---|
| pixel clock, functional mode, setup | 888.88 ps, slack not negative | -6.1 ps at the slow corner on 2 of 35,857 endpoints (resampler FIR sums), TNS -6.9 ps; met at the fast corner | sign-off `slack`, r08 |
| hold, every mode | not negative | functional: -44.5 ps (slow), -35.0 ps (fast), 59 endpoints, led by the pixel input ports into `u_in_stream.spare_beat[*]`; shift and capture: -55.9 ps (slow), led by AHB input ports into `u_regs` | sign-off `slack`, r08 |
| removal, shift and capture | not negative | -32.0 ps, `pix_rst_n` into the reset synchronizer | sign-off `slack`, r08 |
| clock trees | port registers within 5% or 30 ps of the mean arrival; clock-pin slew at most 60 ps (typical) | port registers within the bound in every mode and corner; slew 85 ps on 3 of 16,791 clock pins; mean insertion at the slow corner pix_clk 473 ps (skew 86 ps), fab_clk 485 ps, tck 495 ps, SRAM clock pins 560 ps | sign-off `clocks`, `make clock-report`, r08 |
| slew | Liberty's and the SDC's limits | 89 to 113 pins over, worst 0.62 ns at the slow corner on resampler FIR tap registers | sign-off `electrical`, r08 |
| throughput, first to last output beat | at least 2.0 pixels a cycle | 2.0 | sign-off `goals` |
| disparity latency | at most 12 cycles | 10 cycles | `scripts/check_latency.sh` |
| static IR drop at the workload's power | at most 2.4% (3% at 1.25 times peak) | 1.47% (9.2 mV), estimate; workload power 116.8 mW at the slow corner, 45.7 mW of it in the SRAMs | sign-off `power`, `ir` run on their own, r08 |
| SLVT share of cells | at most 32% | 6.6% of the routed cells | `make check-slvt`, r08 |
| cells | 50,000 planned, 100,000 locked | 89,606 synthesized (87,856 in r07 and r08) | r09 synthesis |
| utilization at placement | 54% at RTL freeze | 54.3% (53.9% in r07 and r08), listed open | r09, `scripts/check_floorplan.tcl` |
| global routing | no overflow | 0 overflow, 20% of resources | r09 (r07 and r08: 0, 19%) |
| detailed routing | no violation | 27,675 router markers after the first pass, the only pass run; 18,658 by sign-off's checker | r08, sign-off `routing` |
| DRC and LVS of the GDS | no marker, no short | DRC: 253 markers in 8 rules that stock blocks do not break (116 of 578 windows); LVS: 1,689 shorts | sign-off `drc`, `lvs`, r08 |
| scan | 16 chains within 2%, lockup latches | 1,047 to 1,049 flops (0.19% apart), 12 latches; shift through every chain passes on the routed netlist | r07 stitch, `make scan-shift` on r08 |
| memory BIST through the TAP | all twelve SRAMs pass; a fault is located | passes on the routed netlist; the planted fault reports its address and bit | `make bist-netlist`, `bist-netlist-fault` on r08 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 17 of 17 items, coverage and mutants pass (6 survivors listed) | sign-off, r08 |
| gate-level simulation, equivalence | bench on both netlists; final equals synthesized | pass (24 of 24; equiv and rtl 6 of 6) | sign-off, r08 |
| four modes at two corners after routing | SIGNOFF PASS | FAIL, see below | sign-off, r08 |

Power and IR drop are estimates: they rest on the typical-only SRAM Liberty and the specification's SRAM power figures.
Paths through the SRAMs are estimates for the same reason.

## What is closed and what is open

Closed: specification, interface and design review; bit-exact reference model; full RTL at size, frozen; self-checking
testbench with coverage and mutants, in CI; constraints for the four modes; the flow through `make` from the RTL to
GDS, run whole once (r08); the frozen outline; a whole `signoff run` of the routed block in four modes at two corners
(r08); scan shift and memory BIST simulations on the routed netlist, each seen to fail on a bad input; scan, SLVT,
utilization, latency, routed timing and power-comparison checks of our own, each seen to fail on a bad input; the
hand-off views (`make handoff`: GDS, LEF, Liberty at both corners, netlists, SPEF, a standalone SDC for each mode and
corner), each read back and seen to fail on a damaged view, built so far from r08's database.

Since r08 (run r09, `runs/r09_rebuild.rst`), each of r08's failures has a fix at its cause in the scripts, and the
block was rebuilt from synthesis to global routing with them:

- Detailed routing: synthesis leaves out the five AO and OA masters that carried most of r08's M2 markers (AO221x1
  alone 2.1 a cell); the router's first pass in r09 left 19,140 markers against r08's 27,675.
- Timing: the flow's SDC no longer bounds pixel and AHB ports into `tck`-clocked registers, a combination of no mode
  that had taken the tree and global-routing repair (-344 ps); hold is repaired once in each mode's own SDC after the
  tree and after global routing, so all four modes stand at +10 ps of hold there; hold repair may use the HB delay
  cells, and needed 2,909 of them against r08's 11,292 buffers.
- Slew: the 0.62 ns at the FIR tap registers came from one tie cell that drove 90 pins across the die; placement now
  gives each constant load its own. The 85 ps clock slew came from two registers left on a net above the leaves; the
  tree stage now gives such registers a leaf buffer.
- Test structures: every scan chain ends on a test clock flop, so `scan_out` needs no crossing entry; the `trst_n`
  crossing lists its eleven flops and its structure.
- The timing ECO runs one session for the flow's SDC and one for each mode, then routes what they changed.
- The bench kills four of the six surviving mutants; one survivor is equivalent in functional operation and one only
  moves a synchronizer's latency, which the specification leaves free (`tb/README.rst`).

Open (each in `signoff/pending` with its figure):

- r09's router first pass ended with 19,140 markers against r08's 27,675 (M2 end-of-line keep-out 4,287 against
  10,470); a first start was killed by the out-of-memory handler at 90% (39 GB, with checks of ours beside it). The
  rest of the router, the ECO and sign-off have not run on r09, so routing, DRC, LVS, routed slack, slew and clocks
  still stand at r08's sign-off figures above.
- r09's placement fills 54.3% of the core, over the 54% from which the outline was frozen, because the masters left out
  of synthesis cost about 1.6% of cell area; the outline stays as frozen.
- The collar registers of the ten line buffers are merged by synthesis, and the SRAM clock pins lag their collars
  (r09: 8 to 144 ps) instead of leading by 80 ps. Both are to be decided from the routed timing at every SRAM pin,
  which `make final-timing` now reports for each mode and corner.
- Flow time: r09 took 2 h 13 min to global routing; the tree stage spends 25 minutes in whole-design parasitic
  estimates while choosing SRAM clock taps and fabric delay stages, global placement 20 minutes in its timing-driven
  buffering, and the router's first pass about an hour at 39 GB.
- The vertical colour leak of the resampler (design review S1); 89,606 cells against the planned 50,000; CI at 47
  minutes on the last landing against an aim of 20 (50 minutes in a trial with its steps side by side, since synthesis,
  global placement and placement still run in a row).

Only SIGNOFF PASS from `signoff run` counts as signed off; nothing in this repository stands in for it.

## Building and testing

The tools are those installed on the machine: Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog,
Python 3 with NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command (`scripts/ci.sh`, independent steps side by side on pinned cores): model tests, four-state start and its bad case, latency and its bad case, sign-off of function (lock, design, bench, coverage, mutants), the flow through placement with placed timing, IR drop and the floorplan check, utilization, SLVT, scan and pending-list checks with their bad cases, the power comparison and its bad case, and `signoff run --early` on the placed database |
| `make signoff` | the whole level to GDS, then `signoff run signoff/rmsc.toml` and our own checks on the routed design beside it: routed timing in every mode at both corners, SLVT, clock report, scan shift and BIST on the routed netlist with their bad cases, four-state (`scripts/signoff.sh`) |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route_first`, `route`, `eco`, `final` | flow stages, each with its database under `build/rmsc/`; `route_first` is the router's first pass and `route` the rest of it with fill; `eco` is the timing ECO on the routed database, and `final` writes the GDS, the netlist and the routed timing in every mode at both corners |
| `make signoff SIGNOFF_STAGE=eco` | the same on the timing ECO's database (`build/signoff/rmsc_eco/`) in place of the routed one (`build/signoff/rmsc_final/`) |
| `make timing`, `make ir` | placed timing in the four modes, static IR drop on the placed grid |
| `make check-floorplan`, `check-scan`, `check-slvt`, `clock-report` | floorplan, scan, SLVT and clock-tree checks of our own |
| `make scan-shift`, `bist-netlist`, `bist-netlist-fault`, `four-state` | scan shift, memory BIST and four-state simulations |
| `make power-compare`, `make power-sources` | workload against BIST power, and the bump feed points for sign-off |
| `make handoff` | the hand-off views of the routed database in `build/handoff/`, each read back (`handoff-check-bad` shows each read-back failing on a damaged view) |
| `make final-timing-bad`, `bench-bad`, `listed-misses-bad` | bad cases of the routed timing check, the testbench's own checks and the pending-list matching of our floorplan check |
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
