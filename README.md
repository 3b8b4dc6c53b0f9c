# Dunedin-SPS

Dunedin-SPS is the superspreader sketch engine of a router's DDoS-detection
ASIC. It takes one packet header per cycle at 1.2 GHz, keeps a sketch of how
many distinct destinations each source key reaches in eight rows of 256
cells, and raises an alert when enough rows agree that one source is a
superspreader. It is built in ASAP7 as one top level (`sps_top`) and one
hardened row partition (`sps_row`) placed eight times, with 112 register-file
macros in all.

The design is **not signed off**. The row partition is routed to GDS and
gives `SIGNOFF PASS` (`build/signoff/row_full5`, repeated on the rebuilt
row in `build/signoff/row_full6`). The top is routed to GDS with its
scripted H-tree, and its whole `signoff` run (`build/signoff/top_full3`)
passes everything but static IR drop (2.20% VDD and 1.95% VSS against
1.5%, `build/signoff/top_ir3`) and the slew at one ring input buffer. Flat timing across both
levels meets the clock-tree, hold and hop targets and misses setup by
5.8 ps on `alert_ready`. The top's hold buffers are 9.15% of its cell area
against 8%. Each miss is listed in `signoff/pending` with its cause
([runs/top_route.rst](runs/top_route.rst), [runs/top_ir.rst](runs/top_ir.rst)).

![Routed top level: eight row partitions around the spine](runs/sps_top_route.png)

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| throughput (`bench_header_rate`) | 1.0 header per cycle | 1.000 | sign-off runs `row_full5`, `top_full3` |
| alert latency, directed (`bench_alert_latency_cycles`) | at most 22 cycles | 20 | sign-off runs `row_full5`, `top_full3` |
| alert latency, contended | no limit | 23 | sign-off run `top_full3` |
| scrub time at 119 of 120 load | about 30,700 cycles | 30,722 | sign-off run `top_full3` |
| coverage, lines and branches | sign-off bars | 100% and 100% at both levels | [runs/bench.rst](runs/bench.rst) |
| row setup and hold, every mode and corner, extracted | 0 ps or better | setup +3.0 ps, hold +6.4 ps | row sign-off run `row_full5` ([runs/row_route.rst](runs/row_route.rst)) |
| top setup and hold, every mode and corner, extracted | 0 ps or better | passes | top sign-off run `top_full3` |
| IR drop per rail | 1.0% in a row, 1.5% at the top | row passes; top 2.20% VDD, 1.95% VSS (missed; 6.02% and 5.90% before the new grid) | sign-off runs `row_full5`, `top_full3` ([runs/top_ir.rst](runs/top_ir.rst)) |
| DRC, LVS | no class beyond a stock block's | pass at both levels | sign-off runs `row_full5`, `top_full3` |
| slew, capacitance | Liberty and sign-off limits | row passes; top one pin over, 0.360 ns against 0.32 ns (missed) | sign-off runs `row_full5`, `top_full3` |
| hold buffers | under 8% of cell area | row 5.02%; top 9.15% (missed); both levels 5.4% | `flow/scripts/report_timing.tcl` on each routed level |
| SLVT share of cells | at most 32% | row 7.9%, top 13.1% (routed) | `flow/scripts/report_timing.tcl` |
| row utilization at start | 53% | 52.9% planned, 53.7% placed | `scripts/check_floorplan.tcl` |
| M6 tracks left to the top | at least one third | 35.7% in the least period | `scripts/check_floorplan.tcl` |
| scan shift, every chain | passes | routed row: 3,694 and 59 flops; routed top with rows: 31,981 and 547 flops | `make scan-shift-row`, `scan-shift-top` |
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
35 minutes while other runs loaded the machine.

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

The RTL is frozen at commit `0c03706`, the last change to `rtl/`. The
routed runs called for no RTL change. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message. The design-review case DR-15 (launch-limit phase lock) is the one
known candidate.

## Closed and open

Closed: specification and interface, reference model, full-size RTL of both
levels, bench with ten runs passing through `signoff` and 100% line and
branch coverage in CI, mutants above their bars, the row routed to GDS with
`SIGNOFF PASS`, the top routed to GDS with its scripted H-tree and a whole
`signoff` run, scan shift through every chain of both routed levels, flat
timing of the routed design with the clock-tree targets met.

Open, each listed in `signoff/pending`: the top's IR drop, one ring input slew, the top's hold-buffer share, the flat
setup miss at `alert_ready`, and the design-review case DR-15, which has
no fix yet. The specification's planned cell counts were not reached
([runs/cell_count.rst](runs/cell_count.rst)).
