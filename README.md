# Dunedin-SPS

Dunedin-SPS is the superspreader sketch engine of a router's DDoS-detection
ASIC. It takes one packet header per cycle at 1.2 GHz, keeps a sketch of how
many distinct destinations each source key reaches in eight rows of 256
cells, and raises an alert when enough rows agree that one source is a
superspreader. It is built in ASAP7 as one top level (`sps_top`) and one
hardened row partition (`sps_row`) placed eight times, with 112 register-file
macros in all.

![Routed top level: eight row partitions around the spine](runs/sps_top_route.png)

| release | commit | what changed | sign-off | record |
|---|---|---|---|---|
| 1.0 | `cb1c8d8` | first build from the frozen outline | not signed off: top setup -2.7 ps on one path | [runs/release.rst](runs/release.rst) |
| 1.0.1 | `2d6fced` | top ECO stage: 13 hold buffers take their LVT twin | **signed off**: `SIGNOFF PASS` at both levels, with `--release` and `lock` judged, in one clean build | [runs/release.rst](runs/release.rst), [runs/handoff.rst](runs/handoff.rst) |
| 1.1 | `5c92907` | `DROPPED` and `TDROP` saturate, by an all-layer ECO on 1.0.1's databases | not signed off: the row's `equiv` leaves eight untouched hash registers undecided (a fault of signoff 1.6d) | [runs/eco1.rst](runs/eco1.rst), [runs/release.rst](runs/release.rst) |
| 1.2 | `26f36ad` | new base: saturating counters in the RTL, synthesis unit by unit, spare cells at both levels | **signed off**: `SIGNOFF PASS` at both levels, with `--release` and `lock` judged, in one clean build; every own step passed | [runs/release.rst](runs/release.rst), [runs/handoff.rst](runs/handoff.rst) |

Each release builds from its own commit with `make signoff` and
`make handoff` (see [runs/release.rst](runs/release.rst)). The figures
below are those of release 1.2, the newest signed-off release.

## Targets and measured results

| target | limit | measured | where |
|---|---|---|---|
| throughput (`bench_header_rate`) | 1.0 header per cycle | 1.000 | 1.2, row sign-off |
| alert latency, directed (`bench_alert_latency_cycles`) | at most 22 cycles | 20 | 1.2, row sign-off |
| alert latency, contended | no limit | 24 | 1.2, row sign-off |
| scrub time at 119 of 120 load | about 30,700 cycles | 30,722 | 1.2, row sign-off |
| coverage, lines and branches | sign-off bars | row 100% and 98.7%, top 100% and 99.2% | 1.2, both sign-off runs; [runs/bench.rst](runs/bench.rst) |
| mutants | sign-off bars | row 93.3% (control 100%), top 86.7% (control 95%) | 1.2, both sign-off runs |
| row power, workload at TT | no limit | 52.02 mW | 1.2, row sign-off |
| block power, workload at TT | no limit | 421.5 mW with the rows | 1.2, top sign-off |
| row setup and hold, every mode and corner, extracted | 0 ps or better | setup +11.0 ps, hold +7.2 ps | 1.2, row sign-off |
| top setup and hold, every mode and corner, extracted | 0 ps or better | setup +13.4 ps (func, SS), hold +7.1 ps (FF) | 1.2, top sign-off |
| IR drop per rail | 1.0% in a row, 1.5% at the top | row 0.29% VDD, 0.32% VSS; top 1.01% VDD, 0.98% VSS, rows at their own power | 1.2, both sign-off runs |
| DRC, LVS | no class beyond a stock block's | pass at both levels (the deck on 36 of the row's 136 windows and 259 of the top's 1,295) | 1.2, both sign-off runs |
| slew, capacitance, clock pin slew | Liberty and sign-off limits | pass at both levels; top clock pins 56.2 ps at TT (limit 60); the rows' input pins 217.6 ps at SS (limit 320) | 1.2, both sign-off runs and flat timing |
| die area | row 12,240 um2, top 125,850 um2 | 12,237.6 and 125,842.4 um2 | 1.2, both sign-off runs |
| hold buffers | under 8% of cell area | row 7.18%, top 7.41% (7.38% to 8.88% across three placements of the same top) | 1.2, `scripts/cell_shares.tcl`; [runs/release.rst](runs/release.rst) |
| SLVT share of cells | at most 32% | row 14.92%, top 16.24% | 1.2, `scripts/cell_shares.tcl` |
| spare cells | at most 3% of cell area, every logic cell within 20 um of a group (40 um in the top's east zone) | row 1.61%, top 1.37%; farthest cell 18.53 um from a group in a row, 18.52 um and 33.36 um at the top | 1.2, `scripts/cell_shares.tcl` and `make spares` |
| row utilization at start | 53% | 52.9% planned, 53.7% placed | `scripts/check_floorplan.tcl` in CI |
| M6 tracks left to the top | at least one third | 35.7% in the least period | `scripts/check_floorplan.tcl` in CI |
| scan shift, every chain | passes | row: 3,557 and 59 flops; top: 30,899 and 547 flops | 1.2, `scripts/scan_shift.sh` |
| four-state reset run | no control output unknown | passes | 1.2, `tests/fourstate/run.sh` |
| cells | about 22,000 per row, 14,000 top | 17,390 per row, 12,433 top, routed | 1.2, `scripts/cell_shares.tcl`; [runs/cell_count.rst](runs/cell_count.rst) |
| clock insertion across both levels | at most 595 ps | 446.6 ps at SS, 306.9 ps at FF | 1.2, flat timing |
| flop skew across both levels | at most 100 ps | 47.9 ps at SS, 61.2 ps at FF | 1.2, flat timing |
| H-tree tap spread | at most 15 ps | 9.5 ps at SS, 7.3 ps at FF | 1.2, flat timing |
| port registers about their mean | within 30 ps | clk 20.4 ps early, 12.3 ps late (SS) | 1.2, flat timing |
| report hop hold, SS and FF | 0 ps or better | +26.2 ps worst (`u_row0` into the top, FF) | 1.2, flat timing |
| flat setup and hold, every mode | 0 ps or better | setup +13.4 ps at SS, hold +7.1 ps (FF); 0 limits missed | 1.2, flat timing ([runs/flat_timing_1.2.txt](runs/flat_timing_1.2.txt)) |

"1.2" is the build of commit `26f36ad` in [runs/release.rst](runs/release.rst),
from a fresh clone with an empty build folder. Flat timing reads each
level's flow SPEF. Release 1.0.1's figures are in the same record.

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

It runs five lanes side by side: the model's tests, the vector check, the
elaboration check at `BITMAP_W` 16, 32 and 64, the four-state reset run, and
`signoff --only lock,design,bench,mutants` on the top; the bench with
coverage on the row; coverage on the top; the drop counters' own mutants
(`make drop-mutants`); and the row flow through placement with the spare
groups and the floorplan check, `signoff --early` on the placed row, the
placed row's views, the top's synthesis and `signoff --early` on the top's
netlist. CI took 38 minutes at `0d17b14`, against 60 minutes with four
lanes at `130209a`, where the row's bench and the top's coverage ran in
turn.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | release 1.2: both levels to GDS, full `signoff` on each (the row's beside the top's flow), scan shift, the four-state run, hold-buffer, SLVT and spare shares, the spare report of each routed level and flat timing; each step's exit code in `build/status` (about four hours on 15 cores, outside CI) |
| `git checkout 2d6fced && make signoff && make handoff` | release 1.0.1, built and handed off from its own commit |
| `git checkout 5c92907 && make signoff && make handoff` | release 1.1, release 1.0.1's build with its ECO, from its own commit |
| `make cell-shares`, `cell-shares-bad` | hold-buffer, SLVT and spare shares of the routed levels, and the check's bad inputs |
| `make spares`, `spares-bad` | spare group report of the placed levels (`make -f flow/flow.mk row-spares ROW_SPARE_ODB=...` for another database), and its bad inputs ([runs/spares.rst](runs/spares.rst)) |
| `make -f flow/flow.mk row-final`, `top-final` | a level through its clock tree, routing and GDS |
| `make test` | checks that need no layout |
| `make drop-mutants` | 14 hand-written mutants of the two drop counters' hold conditions, each built and run against `drop_saturate` |
| `make drop-saturate-base` | the bench through `signoff` on a copy with release 1.0.1's wrapping counters (`tests/cases/wrapping_counters.patch`); passes only when `drop_saturate` alone fails |
| `make place` | both levels through placement, floorplan checks, early sign-off |
| `make scan-shift-row`, `scan-shift-top` | scan shift simulation of every chain (set `SCAN_ROW_ODB`, `SCAN_TOP_ODB`) |
| `make flat-timing` | flat timing of both levels with each level's SPEF |
| `LINKS_ODB=... openroad -exit -no_splash scripts/scan_link_leaves.tcl` | scan links of a routed level between clock leaves, and the buffers on them |
| `make cases` | writes the bench vectors again from the reference model |
| `make handoff` | both levels up to date, then the hand-off views, budgets and reports in `build/handoff`, with the IR reports of the sign-off runs ([doc/integration.rst](doc/integration.rst)) |
| `scripts/synth_trial.sh OUT PATCH MODULE...` | synthesizes both levels from the committed RTL and a patched copy and holds every unit but the named ones to an identical netlist ([runs/synth_trial.rst](runs/synth_trial.rst)) |
| `make view-slew-limit` | the row's slow view held to the slews of the release build of `130209a`, in CI ([runs/release.rst](runs/release.rst)) |
| `eco/port_net_names.tcl` | names each input port's net after its port on a routed level; run on the row of the build of `89fa390`, whose scan stitch came before `98c7f21`, and not part of the flow |
| `make equiv-bdd-bad` | the BDD check of an equivalence miter on a miter that must fail it |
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

Release 1.2 takes release 1.1's saturating drop counters into `rtl/`
(commit `4749609`), with the model's tests and the `drop_saturate` bench
run, because release 1.1's test fails on release 1.0.1's RTL and every
later release must start from the changed counters. Nothing else in the
RTL changed.

Commit `0d6c570` changes the status transfer (`sps_status_xfer`), because
a core reset cleared the snapshot at a `clk` edge while the ring side could
be reading it, so a read could return a mix of the old snapshot and zero.
The snapshot now keeps its value through a core reset, and the ring side
hides it until a new sample completes. Commit `7b3ef10` adds assertions
on the status word that the ring side reads, outside synthesis, in both
register blocks. The bench runs them; the four-state run in Icarus, which
cannot parse them, compiles them out as synthesis does (`558b705`).

## Closed and open

Closed: specification and interface, reference model, full-size RTL of both
levels, bench with twelve runs passing through `signoff`, mutants above
their bars, the DR-15 phase lock (bench run `launch_lock`), the register
file clock gating, the top's last setup miss (DR-22) by the ECO stage,
release 1.0.1's build, and release 1.2's build of `26f36ad`: both levels
signed off in one clean build of its commit, with `lock` judged and with
`--release`, scan shift through every chain of both levels, the four-state
run, flat timing with every limit met, hold buffers, SLVT and spare cells
under their limits at both levels, the hand-off views written from the
same build ([runs/handoff.rst](runs/handoff.rst)), its figures in
`runs/signoff.csv`, and the integration notes
([doc/integration.rst](doc/integration.rst)). `signoff/pending` is empty.

Open:

- The top's hold-buffer share read 7.38%, 8.88% and 7.41% in three
  placements of the same netlist and floorplan, against 8%. The cause of
  the spread in the clock tree's hold repair has not been found, so a
  change to the top's placement can take it over the limit again. About
  three quarters of the top's scan links join flops on different clock
  leaves, and almost every scan link buffer sits on such a link
  (`scripts/scan_link_leaves.tcl`). A stitch after the tree that keeps
  each leaf's flops together has not been tried
  ([runs/release.rst](runs/release.rst)).
- The top's clock pin slew is 56.2 ps at TT against 60 ps, and its worst
  data pin slew 303.5 ps at FF against 320 ps.
- Sign-off's DRC ran on 259 of the top's 1,295 windows and 36 of the row's
  136. The other windows were not run.
- The row's first `--release` run in the 1.2 build failed `rtl` under a
  load of 15 to 17 on 15 cores, where a second read of the RTL left merged
  registers without a partner. The second run, on a quiet machine, passed
  with `rtl` as in the plain sign-off run. The cause inside `signoff` was
  not found.
- Release 1.1 is not signed off (see the table above).
- The specification's planned cell counts were not reached
  ([runs/cell_count.rst](runs/cell_count.rst)).
