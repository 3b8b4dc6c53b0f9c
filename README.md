# Dunedin-SPS

Dunedin-SPS is the superspreader sketch engine of a router's DDoS-detection
ASIC. It takes one packet header per cycle at 1.2 GHz, keeps a sketch of how
many distinct destinations each source key reaches in eight rows of 256
cells, and raises an alert when enough rows agree that one source is a
superspreader. It is built in ASAP7 as one top level (`sps_top`) and one
hardened row partition (`sps_row`) placed eight times, with 112 register-file
macros in all.

![Routed top level: eight row partitions around the spine](runs/sps_top_route.png)

Release 1.0.1 is commit `2d6fced`. Both levels are **signed off** in one
build of that commit, from a fresh clone with an empty build folder and
the locked limits beside it. The steps of `make signoff` gave
`SIGNOFF PASS sps_row` and `SIGNOFF PASS sps_top` with `lock` judged, and
every own check passed (scan shift through every chain, the four-state
run, the hold-buffer and SLVT shares, and flat timing with 0 limits
missed). `signoff run --release` gave `SIGNOFF PASS` at both levels,
`make handoff` of that commit (now `make handoff-1.0.1`) wrote the
hand-off views from the same build, and `runs/signoff.csv` holds the
figures of its `--record` runs ([runs/release.rst](runs/release.rst),
[runs/handoff.rst](runs/handoff.rst)). An earlier build of the same
commit gave the same verdicts, the same row database byte for byte and
the same figures, but its top `--release` run was cut off by a machine
stop. Release 1.0.1 differs from release 1.0 (commit `cb1c8d8`) in the
top's ECO stage, which gives 13 hold buffers their LVT twin without
touching the routing and closes release 1.0's 2.7 ps setup miss
([runs/top_route.rst](runs/top_route.rst)).

Release 1.1 is commit `5c92907`. Its two drop counters, `DROPPED` in
each row and `TDROP` at the top, hold at 0xFFFF until a reset, where
release 1.0.1's wrap. Nothing else changes at the ports or registers. The
change is a functional ECO on release 1.0.1's routed databases (`eco/`,
[runs/eco1.rst](runs/eco1.rst)): 7 cells added and 24 nets routed again
at each level, no cell moved or removed, pins, outline and clock tree
unchanged. Release 1.1 is **not signed off**. In signoff 1.6d the row's
`equiv` leaves eight untouched hash registers undecided, a fault of the
tool that `signoff/pending` lists and a BDD check of the same miter
settles. Every other check passes at both levels: the row gives
`SIGNOFF OPEN sps_row-eco1: 29 passed; open: equiv`, the top
`SIGNOFF OPEN sps_top-eco1: 30 passed; open: levels` (the row's open
verdict), and `--release` fails on those items alone. The own steps pass
on the ECO databases, and `make handoff` wrote release 1.1's views from
them ([runs/handoff.rst](runs/handoff.rst)). The databases were built by
`make signoff` from a clean checkout of `3525729`. Its design files, ECO
scripts and sign-off configurations equal those of `5c92907`, whose
other changes are the hand-off targets, the records and a rule that keeps
a signed-off GDS as it is. The sign-off runs, the hand-off and the
`--release` runs were made on that build. Release 1.1's figures are
release 1.0.1's within 0.3 ps of setup and 1 ps of hold:

| figure | release 1.0.1 | release 1.1 | run |
|---|---|---|---|
| row setup and hold, worst mode and corner | +5.2 ps, +3.3 ps | +4.9 ps, +2.3 ps | row sign-off runs |
| top setup and hold | +10.3 ps, +4.3 ps | +10.3 ps, +4.3 ps | top sign-off runs |
| IR drop, row and top (worst rail) | 0.34%, 1.010% | 0.34%, 1.010% | both sign-off runs |
| block power, workload at TT | 423.4 mW | 423.4 mW | top sign-off runs |
| placed cells, row and top | 17,136 and 12,305 | 17,143 and 12,312 | both sign-off runs |
| hold buffers, row and top | 5.07%, 6.95% | 5.07%, 6.95% | `scripts/cell_shares.tcl` |
| flat setup and hold | +10.3 ps, +4.3 ps | +10.3 ps, +4.3 ps | flat timing |

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| throughput (`bench_header_rate`) | 1.0 header per cycle | 1.000 | 1.0.1, row sign-off |
| alert latency, directed (`bench_alert_latency_cycles`) | at most 22 cycles | 20 | 1.0.1, row sign-off |
| alert latency, contended | no limit | 24 | 1.0.1, row sign-off |
| scrub time at 119 of 120 load | about 30,700 cycles | 30,722 | 1.0.1, row sign-off |
| coverage, lines and branches | sign-off bars | lines 100%, branches 98.6% (row run); 100% and 100% in CI | 1.0.1, row sign-off; [runs/bench.rst](runs/bench.rst) |
| mutants | sign-off bars | row 90% (control 100%), top 86.7% (control 95%) | 1.0.1, both sign-off runs |
| row power, workload at TT | no limit | 52.27 mW | 1.0.1, row sign-off |
| block power, workload at TT | no limit | 423.4 mW with the rows | 1.0.1, top sign-off |
| row setup and hold, every mode and corner, extracted | 0 ps or better | setup +5.2 ps, hold +3.3 ps | 1.0.1, row sign-off |
| top setup and hold, every mode and corner, extracted | 0 ps or better | setup +10.3 ps (func, SS), hold +4.3 ps (FF) | 1.0.1, top sign-off |
| IR drop per rail | 1.0% in a row, 1.5% at the top | row 0.34%; top 1.008% VDD, 1.010% VSS, rows at their own power | 1.0.1, both sign-off runs |
| DRC, LVS | no class beyond a stock block's | pass at both levels | 1.0.1, both sign-off runs |
| slew, capacitance, clock pin slew | Liberty and sign-off limits | pass at both levels; top clock pins 25.2 ps at TT (limit 60) | 1.0.1, both sign-off runs |
| die area | row 12,240 um2, top 125,850 um2 | 12,237.6 and 125,842.4 um2 | 1.0.1, both sign-off runs |
| hold buffers | under 8% of cell area | row 5.07%, top 6.95% | 1.0.1, `scripts/cell_shares.tcl` |
| SLVT share of cells | at most 32% | row 5.28%, top 13.95% | 1.0.1, `scripts/cell_shares.tcl` |
| row utilization at start | 53% | 52.9% planned, 53.7% placed | `scripts/check_floorplan.tcl` in CI |
| M6 tracks left to the top | at least one third | 35.7% in the least period | `scripts/check_floorplan.tcl` in CI |
| scan shift, every chain | passes | row: 3,703 and 59 flops; top: 32,053 and 547 flops | 1.0.1, `scripts/scan_shift.sh` |
| four-state reset run | no control output unknown | passes | 1.0.1, `tests/fourstate/run.sh` |
| cells | about 22,000 per row, 14,000 top | 16,190 per row, 12,207 top, routed | 1.0.1; [runs/cell_count.rst](runs/cell_count.rst) |
| clock insertion across both levels | at most 595 ps | 438.5 ps at SS, 304.6 ps at FF | 1.0.1, flat timing |
| flop skew across both levels | at most 100 ps | 51.3 ps at SS, 64.6 ps at FF | 1.0.1, flat timing |
| H-tree tap spread | at most 15 ps | 4.6 ps at SS, 3.8 ps at FF | 1.0.1, flat timing |
| port registers about their mean | within 30 ps | clk 21.3 ps early, 10.4 ps late (SS) | 1.0.1, flat timing |
| report hop hold, SS and FF | 0 ps or better | +26.6 ps worst (`u_row0` into the top, FF) | 1.0.1, flat timing |
| flat setup and hold, every mode | 0 ps or better | setup +10.3 ps at SS, hold +4.3 ps (FF); 0 limits missed | 1.0.1, flat timing ([runs/flat_timing_final.txt](runs/flat_timing_final.txt)) |

"1.0.1" is the release build of [runs/release.rst](runs/release.rst)
(its second build of commit `2d6fced`, from a fresh clone with an empty
build folder). Flat timing reads each level's flow SPEF. The first build
gave the same figures.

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
35 to 42 minutes while other runs loaded the machine (the last at `cb1c8d8`, 39 minutes).

Other targets:

| target | what it does |
|---|---|
| `make signoff-1.0.1` | release 1.0.1: both levels to GDS, full `signoff` on each (the row's beside the top's flow), scan shift, the four-state run, hold-buffer and SLVT shares and flat timing; each step's exit code in `build/status` (about three hours, outside CI) |
| `make signoff` | release 1.1: release 1.0.1's databases, the ECO on both levels (`make eco1`), `signoff` on both ECO configurations, the BDD check of their equivalence miters, and the same own steps on the changed databases; exit codes in `build/status-eco1` |
| `make eco1`, `eco1-tree`, `eco1-base-tree` | the ECO's databases; the patched copy of the sources; the copy with the new tests on release 1.0.1's RTL |
| `make cell-shares`, `cell-shares-bad` | hold-buffer, SLVT and spare shares of the routed levels, and the check's bad inputs |
| `make spares`, `spares-bad` | spare group report of the placed levels (`make -f flow/flow.mk row-spares ROW_SPARE_ODB=...` for another database), and its bad inputs ([runs/spares.rst](runs/spares.rst)) |
| `make -f flow/flow.mk row-final`, `top-final` | a level through its clock tree, routing and GDS |
| `make test` | checks that need no layout |
| `make place` | both levels through placement, floorplan checks, early sign-off |
| `make scan-shift-row`, `scan-shift-top` | scan shift simulation of every chain (set `SCAN_ROW_ODB`, `SCAN_TOP_ODB`) |
| `make flat-timing` | flat timing of both levels with each level's SPEF |
| `make cases` | writes the bench vectors again from the reference model |
| `make handoff` | release 1.1: the ECO databases, then the hand-off views, budgets and reports in `build/handoff`, with the IR reports of the ECO sign-off runs ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-1.0.1` | release 1.0.1: both levels to GDS, then the same views in `build/handoff-1.0.1` |
| `make handoff-views` | the hand-off views from the routed databases as they stand (`HANDOFF_ROW_RESULTS`, `HANDOFF_TOP_RESULTS` and the run folders choose them) |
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
| `scripts/` | own checks (floorplan, elaboration, scan shift, flat timing, cell shares, spare groups) |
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
file clock gating, the top's last setup miss (DR-22) by the ECO stage, and
release 1.0.1's build: both levels signed off in one clean build of its
commit, with `lock` judged, and with `--release`, scan shift through every
chain of both levels, the four-state run, flat timing with every limit
met, hold buffers and SLVT under their limits at both levels, the
hand-off views written from the same build
([runs/handoff.rst](runs/handoff.rst)), its figures in
`runs/signoff.csv`, and the integration notes
([doc/integration.rst](doc/integration.rst)).

The flow adds spare cell groups to both levels for metal-only changes
(22 in each row, 14 along the top's spine). A row with them has been
routed and a top placed and taken through its clock tree, and scan shift
passes at both levels, but no build with them has been signed off
([runs/spares.rst](runs/spares.rst)).

Open: release 1.1 (saturating drop counters) is not signed off, because
the row's `equiv` check cannot decide eight hash registers that the ECO
does not touch (a fault of the tool, listed in `signoff/pending`). What
its ECO has and has not passed is in [runs/eco1.rst](runs/eco1.rst). The
specification's planned cell counts were not reached
([runs/cell_count.rst](runs/cell_count.rst)).
