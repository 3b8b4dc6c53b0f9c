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
| 1.2 | `130209a`, fixes since | new base: saturating counters in the RTL, synthesis unit by unit, spare cells at both levels | not signed off: in the release build of `130209a` the top failed `electrical` and `ir`; in builds of `89fa390` and `558b705` with the fixes the row passed (with `--release` at `558b705`), and the top of `558b705` met `clocks`, `electrical` and `ir` but failed `drc` on one M5 spacing, its hold-buffer share (8.88%) and flat timing's port register window; two of those fixed since, not yet rebuilt | [runs/release.rst](runs/release.rst) |

Each release builds from its own commit with `make signoff` and
`make handoff` (see [runs/release.rst](runs/release.rst)). The targets
below are those of release 1.0.1, the newest signed-off release.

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
| slew, capacitance, clock pin slew | Liberty and sign-off limits | pass at both levels, top clock pins 25.2 ps at TT (limit 60), but the rows' input pins were judged by no check; **missed there** in the 1.2 build of `130209a`: 384.5 ps at `u_row3/upd_key[56]` against 320 ps | 1.0.1, both sign-off runs; [runs/release.rst](runs/release.rst) |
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
| `make signoff` | release 1.2: both levels to GDS, full `signoff` on each (the row's beside the top's flow), scan shift, the four-state run, hold-buffer, SLVT and spare shares, the spare report of each routed level and flat timing; each step's exit code in `build/status` (about five hours on 15 cores, outside CI) |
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
file clock gating, the top's last setup miss (DR-22) by the ECO stage, and
release 1.0.1's build: both levels signed off in one clean build of its
commit, with `lock` judged, and with `--release`, scan shift through every
chain of both levels, the four-state run, flat timing with every limit
met, hold buffers and SLVT under their limits at both levels, the
hand-off views written from the same build
([runs/handoff.rst](runs/handoff.rst)), its figures in
`runs/signoff.csv`, and the integration notes
([doc/integration.rst](doc/integration.rst)).

Open: release 1.2 (saturating counters in the RTL, synthesis unit by unit,
spare groups at both levels) is not signed off. Its release build of
`130209a` passed at the row and failed the top's `electrical` and `ir`
checks. A build of `89fa390` with the fixes met `ir` but failed the top's
`clocks` and kept two slews over the limit. A build of `558b705` with the
fixes for those gave `SIGNOFF PASS` at the row, with `--release` too, and
every row step passed. Its top met `clocks` (48.6 ps of clock slew at TT
against 60), `electrical` (worst slew 269.1 ps against 320, the rows'
input pins 228.8 ps at SS in flat timing) and `ir` (1.02%), but failed
three things:

- `drc`: one M5 spacing of 2 nm between a top wire and a row wire that
  reached into the row's strip of pin ends. The row's abstract now keeps
  the row's own M5 there as obstruction (`bd4092d`). A rerun of the
  top against it routed with no router violation and no top wire on that
  track, but sign-off's DRC has not judged it.
- The top's hold-buffer share: 8.88% of its cell area against 8%, from
  more hold repair on scan links and header logic as the tree's skew
  widened (70.1 ps across both levels at SS, against 46.7). A rerun of
  that top with the chain head fix, not signed off, put 7.42%, so the
  share moves about the limit with the placement; the cause in the tree
  is not yet found.
- Flat timing's port register window: the top chain's first flop, a port
  register only through `scan_in[0]`, met `clk` 40.6 ps before the port
  registers' mean at SS, against 30. The top's placement hook now starts
  each chain at a port register (`8bb9950`); in that rerun flat timing
  met every limit, the port registers within 21.1 ps of their mean.

Its `record` check failed too, on the top's cell area (+5.4%) and wire
length (+3.7%) against release 1.0.1's figures ([runs/release.rst](runs/release.rst)).
`signoff/pending` lists each miss with its figure until a build passes it.
Until then `make signoff` at this commit builds a release 1.2 that has not
been signed off.
Release 1.1 is not signed off (see the table above). The specification's
planned cell counts were not reached ([runs/cell_count.rst](runs/cell_count.rst)).
