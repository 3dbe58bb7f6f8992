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
and had reached detailed routing at this landing; it has not been through sign-off yet.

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
| cells | 50,000 planned, 100,000 locked | 87,856 synthesized | r07 synthesis |
| utilization at placement | 54% at RTL freeze | 53.9% | r07, `scripts/check_floorplan.tcl` |
| global routing | no overflow | 0 overflow, 19% of resources | r07 |
| detailed routing | no violation | 27,675 router markers after the first pass, the only pass run; 18,658 by sign-off's checker | r08, sign-off `routing` |
| DRC and LVS of the GDS | no marker, no short | DRC: 253 markers in 8 rules that stock blocks do not break (116 of 578 windows); LVS: 1,689 shorts | sign-off `drc`, `lvs`, r08 |
| scan | 16 chains within 2%, lockup latches | 1,047 to 1,049 flops (0.19% apart), 10 latches; shift through every chain passes on the routed netlist | r07 stitch, `make scan-shift` on r08 |
| memory BIST through the TAP | all twelve SRAMs pass; a fault is located | passes on the routed netlist; the planted fault reports its address and bit | `make bist-netlist`, `bist-netlist-fault` on r08 |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 17 of 17 items, coverage and mutants pass (6 survivors listed) | sign-off, r08 |
| gate-level simulation, equivalence | bench on both netlists; final equals synthesized | pass (24 of 24; equiv and rtl 6 of 6) | sign-off, r08 |
| four modes at two corners after routing | SIGNOFF PASS | FAIL, see below | sign-off, r08 |

Power and IR drop are estimates: they rest on the typical-only SRAM Liberty and the specification's SRAM power figures.
Paths through the SRAMs are estimates for the same reason.

## What is closed and what is open

Closed: specification, interface and design review; bit-exact reference model; full RTL at size, frozen; self-checking
testbench with coverage and mutants, in CI; constraints for the four modes; the flow through `make` from the RTL to
GDS, run whole once (r08: synthesis, floorplan, power grid to M9, placement, scan stitching, clock trees, global and
detailed routing, fill, GDS, routed netlist); the frozen outline; a whole `signoff run` of the routed block in four
modes at two corners; scan shift and memory BIST simulations on the routed netlist, each seen to fail on a bad
input; scan, SLVT, utilization, latency and power-comparison checks of our own, each seen to fail on a bad input.

Sign-off of r08 passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, parasitics, corners, sdc, constrained and exceptions; antenna, frozen and rebuilt have
nothing to judge. It failed (each in `signoff/pending`):

- `routing`, `drc`, `lvs`: detailed routing ran only the router's first pass, since each of its first three passes
  reroutes every net and takes 68 to over 100 minutes here, so the whole router and sign-off after it would not have
  ended in one working session. The first pass leaves 27,675 markers, most on M2 near the cells' pins; they give the
  DRC markers and the 1,689 shorts that LVS finds. The next run resumes the router on this database.
- `slack`: hold misses of 35 to 56 ps on input-port registers in every mode, and -6.1 ps of setup on two resampler
  paths. The timing ECO stage (`make eco`), which repairs hold on extracted parasitics, has run only as a trial on a
  globally routed database; on a database with the first pass's shorts it would not tell much.
- `electrical`: slew up to 0.62 ns on the D pins of resampler FIR tap registers. The nets are not traced yet; they
  may be among those that the first pass left with shorts.
- `clocks`: clock-pin slew of 85 ps at the typical corner on three registers (`cfg_inv_g[4]` and its neighbours),
  against 60 ps.
- `power` and `ir` stopped on the configuration in the whole run (an SRAM entry of 0.0 mW, which sign-off refuses).
  With the entry removed, the two checks ran again on their own on the same database and passed
  (`build/signoff/rmsc_final_power/`); the whole run's record still shows them as errors.

Also open:

- The collar registers of the ten line-buffer SRAMs were merged by synthesis into one set of 259 flops. Keeping them
  apart costs 1,500 flops and 427 um2 of cells in a trial synthesis, about 0.8 points of utilization over the frozen
  outline's 54%; the choice between that and the outline is open. The SRAM clock pins lead their collar by -167 to +6
  ps against the 80 ps planned.
- The pixel tree spreads its registers over 86 ps at the slow corner; the registers on port paths are within
  sign-off's bound.
- In the flow's own SDC, a pixel-clock input port reaches pixel registers that test mode clocks from `tck`, a
  combination that exists in no mode, and repair spends itself on it. The ECO stage sets these paths false; the flow's
  SDC is unchanged in r08, since a change there reruns every stage.
- Chain 3 ends on the source of a toggle synchronizer (`u_regs.config_toggle[6]`); sign-off takes it under the
  `scan_out` crossing entry, but the stitcher should end no chain on a crossing's source.
- Six mutants survive the bench (listed by sign-off `mutants`, which passes at its thresholds).
- The vertical colour leak of the resampler (design review S1).
- 87,856 cells against the planned 50,000 (run r01 gives the breakdown).
- CI took 47 minutes on the last landing against an aim of 20, most of it synthesis and global placement.

Only SIGNOFF PASS from `signoff run` counts as signed off; nothing in this repository stands in for it.

## Building and testing

The tools are those installed on the machine: Yosys (with read_slang), OpenROAD, KLayout, Verilator, Icarus Verilog,
Python 3 with NumPy and pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, four-state start and its bad case, latency and its bad case, sign-off of function (lock, design, bench, coverage, mutants), the flow through placement with its checks, utilization, SLVT and scan checks with their bad cases, the power comparison and its bad case, and `signoff run --early` on the placed database |
| `make signoff` | the whole level to GDS, then `signoff run signoff/rmsc.toml` and our own checks on the routed design beside it: routed timing in every mode at both corners, SLVT, clock report, scan shift and BIST on the routed netlist with their bad cases, four-state (`scripts/signoff.sh`) |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `eco`, `final` | flow stages, each with its database under `build/rmsc/`; `eco` is the timing ECO on the routed database, and `final` writes the GDS, the netlist and the routed timing in every mode at both corners |
| `make signoff SIGNOFF_STAGE=eco` | the same on the timing ECO's database (`build/signoff/rmsc_eco/`) in place of the routed one (`build/signoff/rmsc_final/`) |
| `make timing`, `make ir` | placed timing in the four modes, static IR drop on the placed grid |
| `make check-floorplan`, `check-scan`, `check-slvt`, `clock-report` | floorplan, scan, SLVT and clock-tree checks of our own |
| `make scan-shift`, `bist-netlist`, `bist-netlist-fault`, `four-state` | scan shift, memory BIST and four-state simulations |
| `make power-compare`, `make power-sources` | workload against BIST power, and the bump feed points for sign-off |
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
