# Dunedin-SPS

Dunedin-SPS is the superspreader sketch engine of a router's DDoS-detection
ASIC. It takes one packet header per cycle at 1.2 GHz, keeps a sketch of how
many distinct destinations each source key reaches in eight rows of 256
cells, and raises an alert when enough rows agree that one source is a
superspreader. It is built in ASAP7 as one top level (`sps_top`) and one
hardened row partition (`sps_row`) placed eight times, with 112 register-file
macros in all.

The design is **not signed off**. Both levels are routed to GDS from the
current flow files. The row's whole `signoff` run (`build/signoff/row`,
flow files of commit `a8f6165`) passes every check. Its IR drop, which had
missed 1.0% once the register file clocks were gated, now reads 0.27% VDD
with the core grid's M5 pairs every 2.7 um
([runs/row_clock_gates.rst](runs/row_clock_gates.rst)); the run's verdict
was SIGNOFF FAIL only because `signoff/pending` still listed that miss.
The top was rebuilt over that row with its spine rail joined to M5, its
input buffers at their pins with repeaters, its ring clock subtree gathered
at its registers and the HB delay cells freed for hold repair
([runs/top_route.rst](runs/top_route.rst)). Its whole `signoff` run
(`build/signoff/top`) passes setup and hold in every mode and corner
(+0.4 ps and +2.9 ps), electrical, power and IR drop (1.04% VDD, 1.01%
VSS with the rows at their own 52.3 mW), DRC, LVS and the bench. It fails `clocks` on four
ring clock pins at 63.8 ps of slew against 60 ps at TT, where one leaf of
the ring registers' tree still spans 125 um, and `levels`, which reads the
row run's stale FAIL. Flat timing
of the two routed levels meets every clock-tree, hold, hop and
port-register target and misses setup by 2.1 ps on `alert_ready`. Both
misses are listed in `signoff/pending`. Release 1.0 has not been made: no
`make signoff` has yet run from a clean checkout at one commit.

![Routed top level: eight row partitions around the spine](runs/sps_top_route.png)

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| throughput (`bench_header_rate`) | 1.0 header per cycle | 1.000 | row sign-off run `build/signoff/row` |
| alert latency, directed (`bench_alert_latency_cycles`) | at most 22 cycles | 20 | row sign-off run |
| alert latency, contended | no limit | 24 | row sign-off run |
| scrub time at 119 of 120 load | about 30,700 cycles | 30,722 | row sign-off run |
| coverage, lines and branches | sign-off bars | lines 100%, branches 98.6% (row run); 100% and 100% in CI | row sign-off run, [runs/bench.rst](runs/bench.rst) |
| mutants | sign-off bars | 90% (control 100%) | row sign-off run |
| row power, workload at TT | no limit | 52.3 mW (127.4 mW before the register file clocks were gated) | row sign-off run |
| row setup and hold, every mode and corner, extracted | 0 ps or better | setup +5.2 ps, hold +3.3 ps | row sign-off run |
| top setup and hold, every mode and corner, extracted | 0 ps or better | setup +0.4 ps, hold +2.9 ps | top sign-off run `build/signoff/top` |
| IR drop per rail | 1.0% in a row, 1.5% at the top | row 0.27% VDD, 0.34% VSS; top 1.04% VDD, 1.01% VSS, rows at 52.3 mW | row and top sign-off runs ([runs/row_clock_gates.rst](runs/row_clock_gates.rst), [runs/top_ir.rst](runs/top_ir.rst)) |
| DRC, LVS | no class beyond a stock block's | pass at both levels | row and top sign-off runs |
| slew, capacitance | Liberty and sign-off limits | row and top pass | row and top sign-off runs |
| hold buffers | under 8% of cell area | row 5.07%, top 6.78% | `flow/scripts/report_timing.tcl` on each routed level |
| SLVT share of cells | at most 32% | row 5.3%, top 14.0% (routed) | `flow/scripts/report_timing.tcl` |
| row utilization at start | 53% | 52.9% planned, 53.7% placed | `scripts/check_floorplan.tcl` |
| M6 tracks left to the top | at least one third | 35.7% in the least period | `scripts/check_floorplan.tcl` |
| scan shift, every chain | passes | row: 3,703 and 59 flops; top: 32,053 and 547 flops | `scripts/scan_shift.sh` (`build/scan/row_s5`, `build/scan/top_s5d`) |
| cells | about 22,000 per row, 14,000 top | 16,190 per row, 12,173 top, routed | [runs/cell_count.rst](runs/cell_count.rst) |
| clock insertion across both levels | at most 595 ps | 435.9 ps at SS, 302.4 ps at FF | flat timing of the routed top ([runs/flat_timing_final.txt](runs/flat_timing_final.txt)) |
| flop skew across both levels | at most 100 ps | 59.5 ps at SS, 69.3 ps at FF | flat timing of the routed top |
| H-tree tap spread | at most 15 ps | 4.9 ps at SS, 3.8 ps at FF | flat timing of the routed top |
| port registers about their mean | within 30 ps | clk 25.1 ps early, 12.9 ps late; ring_clk 16.4 and 14.0 ps (SS) | flat timing of the routed top |
| report hop hold, SS and FF | 0 ps or better | +27.4 ps worst (`u_row0` into the top, FF) | flat timing of the routed top |
| flat setup and hold, every mode | 0 ps or better | setup -2.1 ps at SS (`alert_ready`, missed), hold +3.8 ps (FF) | flat timing of the routed top |

The flat-timing, hold-buffer, SLVT and scan figures come from the routed
top `build/keep/top_s5d` and the routed row `build/flow/sps_row` (flow
files of commit `a8f6165`), with the flow's SPEFs.

## What you need

- `signoff`, the installed sign-off command. It is the project's sign-off,
  and only `SIGNOFF PASS` from it counts. Read `signoff help`.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3
  with pytest.

## How to run

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs three lanes side by side: the model's tests, the vector check, the
elaboration check at `BITMAP_W` 16, 32 and 64, the four-state reset run, and
`signoff --only lock,design,bench,mutants` on the top; the bench with
coverage on the row and coverage on the top; and the row flow through
placement with the floorplan check, `signoff --early` on the placed row,
the placed row's views, the top's synthesis and `signoff --early` on the
top's netlist. Trials in a fresh clone with an empty HOME took 21 minutes, and
35 to 42 minutes while other runs loaded the machine (the last at `a8f6165`, 36 minutes).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, full `signoff` on each (the row's beside the top's flow), scan shift and flat timing; each step's exit code in `build/status` (hours, outside CI) |
| `make -f flow/flow.mk row-final`, `top-final` | a level through its clock tree, routing and GDS |
| `make test` | checks that need no layout |
| `make place` | both levels through placement, floorplan checks, early sign-off |
| `make scan-shift-row`, `scan-shift-top` | scan shift simulation of every chain (set `SCAN_ROW_ODB`, `SCAN_TOP_ODB`) |
| `make flat-timing` | flat timing of both levels with each level's SPEF |
| `make cases` | writes the bench vectors again from the reference model |
| `make handoff` | both levels to GDS, then the hand-off views, budgets and reports in `build/handoff` ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-views` | the hand-off views from the routed databases as they stand |
| `make -f flow/flow.mk row-place-64` | the row at `BITMAP_W` = 64 |

A flow stage reruns when the content of its inputs changes, not their
dates (`flow/stage_sync.sh`), so a build folder kept outside the checkout
survives a fresh clone. Give `build/` a link to a folder outside the checkout for that.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the register file's behavioural model |
| `model/` | reference model and vector generator |
| `tb/` | top-level bench |
| `tests/` | model tests, generated vectors (`tests/cases/`), four-state run |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configuration and Tcl hooks per level |
| `scripts/` | own checks (floorplan, elaboration, scan shift, flat timing) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, pictures |

## RTL freeze

The RTL was frozen at commit `0c03706`. Two changes came after the freeze,
each with its reason in its commit message. Commit `eb5cdaa` varies each
row's launch gap (design-review case DR-15, bench run `launch_lock`), and
commit `2e31162` gates each register file port's clock with its enable,
because the ungated clocks made the register files 117.5 of the row's
127.4 mW ([runs/row_clock_gates.rst](runs/row_clock_gates.rst)). Any
further RTL change needs a reason from a report, a review or a failing
test, written in its commit message.

## Closed and open

Closed: specification and interface, reference model, full-size RTL of both
levels, bench with eleven runs passing through `signoff`, mutants above
their bars, the DR-15 phase lock (bench run `launch_lock`), the register
file clock gating, the row routed to GDS with every sign-off check passing,
the top routed to GDS over that row (every top sign-off check passing but `clocks`, and `levels`, which reads the row's stale verdict), scan shift through every
chain of both levels, flat timing with the clock-tree, hold, hop and
port-register targets met, hold buffers and SLVT under their limits at both
levels, and the hand-off scripts and integration notes
([doc/integration.rst](doc/integration.rst)).

Open: the flat setup miss of 2.1 ps on `alert_ready`, listed in
`signoff/pending`, and the ring clock pin slew at the top (`sps_top:clocks`). The hand-off views were built only from earlier
databases (`runs/handoff.rst`), and release 1.0 (one `make signoff` and
`make handoff` from a clean checkout, `signoff run --release`, tag `v1.0`)
has not been made. The specification's planned cell counts were not
reached ([runs/cell_count.rst](runs/cell_count.rst)).
