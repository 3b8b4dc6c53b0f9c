# Dunedin-SPS

Dunedin-SPS is the superspreader sketch engine of a router's DDoS-detection
ASIC. It takes one packet header per cycle at 1.2 GHz, keeps a sketch of how
many distinct destinations each source key reaches in eight rows of 256
cells, and raises an alert when enough rows agree that one source is a
superspreader. It is built in ASAP7 as one top level (`sps_top`) and one
hardened row partition (`sps_row`) placed eight times, with 112 register-file
macros in all.

The design is **not signed off**. Two RTL changes came after the freeze:
each row's launch gap now varies (design-review case DR-15), and each
register file port's clock is gated with its enable, which took the row
from 127.4 to 52.3 mW in the workload. The rebuilt row is routed to GDS,
and its whole `signoff` run (`build/signoff/row_v2`) passes everything but
its own IR drop, 1.081% VDD against 1.0%, peaking among the new clock gates
([runs/row_clock_gates.rst](runs/row_clock_gates.rst)). The top has not yet
been routed over the gated row. Detailed routing stopped on the H-tree's
drop guides, whose rewrite was then replaced, and the next run was stopped
unfinished ([runs/top_route.rst](runs/top_route.rst)). The top's figures below
therefore come from the top routed over the ungated row, whose whole
`signoff` run (`build/signoff/top_full3`) passed everything but static IR
drop (2.20% VDD and 1.95% VSS against 1.5%, `build/signoff/top_ir3`) and
the slew at one ring input buffer. Flat timing of that top meets the
clock-tree, hold and hop targets and misses setup by 5.8 ps on
`alert_ready`, and its hold buffers are 9.15% of its cell area against 8%.
Each miss is listed in `signoff/pending` with its cause.

![Routed top level: eight row partitions around the spine](runs/sps_top_route.png)

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| throughput (`bench_header_rate`) | 1.0 header per cycle | 1.000 | sign-off run `row_v2` |
| alert latency, directed (`bench_alert_latency_cycles`) | at most 22 cycles | 20 | sign-off run `row_v2` |
| alert latency, contended | no limit | 24 | sign-off run `row_v2` |
| scrub time at 119 of 120 load | about 30,700 cycles | 30,722 | sign-off run `top_full3` |
| coverage, lines and branches | sign-off bars | 100% and 100% at both levels | [runs/bench.rst](runs/bench.rst) |
| row power, workload at TT | no limit | 52.3 mW (127.4 mW before the register file clocks were gated) | sign-off run `row_v2` |
| row setup and hold, every mode and corner, extracted | 0 ps or better | setup +2.9 ps, hold +6.4 ps | row sign-off run `row_v2` ([runs/row_clock_gates.rst](runs/row_clock_gates.rst)) |
| top setup and hold, every mode and corner, extracted | 0 ps or better | passes (top over the ungated row) | top sign-off run `top_full3` |
| IR drop per rail | 1.0% in a row, 1.5% at the top | row 1.081% VDD, 0.894% VSS (missed, gated row); top 2.20% VDD, 1.95% VSS over the ungated row (missed) | sign-off runs `row_v2`, `top_ir3` ([runs/row_clock_gates.rst](runs/row_clock_gates.rst), [runs/top_ir.rst](runs/top_ir.rst)) |
| DRC, LVS | no class beyond a stock block's | pass at both levels | sign-off runs `row_v2`, `top_full3` |
| slew, capacitance | Liberty and sign-off limits | row passes; top one pin over, 0.360 ns against 0.32 ns (missed) | sign-off runs `row_full5`, `top_full3` |
| hold buffers | under 8% of cell area | row 5.02%; top 9.15% (missed); both levels 5.4% | `flow/scripts/report_timing.tcl` on each routed level |
| SLVT share of cells | at most 32% | row 7.9%, top 13.1% (routed) | `flow/scripts/report_timing.tcl` |
| row utilization at start | 53% | 52.9% planned, 53.7% placed | `scripts/check_floorplan.tcl` |
| M6 tracks left to the top | at least one third | 35.7% in the least period | `scripts/check_floorplan.tcl` |
| scan shift, every chain | passes | gated routed row: 3,703 and 59 flops; routed top over the ungated rows: 31,981 and 547 flops | `make scan-shift-row`, `scan-shift-top` |
| cells | about 22,000 per row, 14,000 top | 16,260 per row, 13,346 top, routed | [runs/cell_count.rst](runs/cell_count.rst) |
| clock insertion across both levels | at most 595 ps | 444.1 ps at SS, 308.7 ps at FF | flat timing of the routed top ([runs/flat_timing_final.txt](runs/flat_timing_final.txt)) |
| flop skew across both levels | at most 100 ps | 50.5 ps at SS, 60.6 ps at FF | flat timing of the routed top |
| H-tree tap spread | at most 15 ps | 9.0 ps at SS, 6.8 ps at FF | flat timing of the routed top |
| report hop hold, SS and FF | 0 ps or better | +33.7 ps worst (`u_row0` into the top, FF) | flat timing of the routed top |
| flat setup and hold, every mode | 0 ps or better | setup -5.8 ps at SS (`alert_ready`, missed), hold +4.0 ps | flat timing of the routed top |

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
35 to 42 minutes while other runs loaded the machine (the last at `2e31162`).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, full `signoff` on each, scan shift and flat timing (hours, outside CI) |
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
levels, bench with eleven runs passing through `signoff` and 100% line and
branch coverage in CI, mutants above their bars, the DR-15 phase lock
(bench run `launch_lock`), the register file clock gating, the row routed
to GDS with everything but its IR drop passing, the top routed to GDS over
the ungated row with a whole `signoff` run, scan shift through every chain
of the gated row (3,703 and 59 flops) and of the top over the ungated row, flat timing of that
design with the clock-tree targets met, and the hand-off views and
integration notes ([doc/integration.rst](doc/integration.rst)), built from
the earlier routed databases.

Open, each listed in `signoff/pending`: the row's IR drop at the new clock
gates, the top's routing over the gated row, the top's IR drop, one ring
input slew, the top's hold-buffer share and the flat setup miss at
`alert_ready`. The top's sign-off, scan shift, flat timing and the hand-off
views have not yet been run over the gated row. The specification's
planned cell counts were not reached
([runs/cell_count.rst](runs/cell_count.rst)).
