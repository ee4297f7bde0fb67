# Fossa-TPR

Fossa-TPR is the tessellation patch redistributor of a desktop GPU front end. It sits between hull-shader
output and the eight geometry clusters, takes two patches a cycle, estimates the domain points of each from
its tessellation factors, splits costly patches into UV sub-ranges, gives each batch to the least-loaded
cluster that has credit, and sends descriptors and patch constants to eight 144-bit cluster ports. An order
table emits API-order tokens to primitive reassembly. The block is implemented flat in ASAP7 at 850 MHz as
the level `tpr`, with 20 SRAM macros. It ships in two revisions with one outline and one set of pins: the
base revision `tpr` and the weighted-balancing revision `tpr_wb`, selected by `REVISION`.

![routed layout of run 29, standard cells in green, filler cells left out](runs/img/tpr_run29_routed.png)

The picture of `tpr_wb` (run 29) is `runs/img/tpr_wb_run29_routed.png`.

The specification, the interface, the integration notes, the design review, the models and the verification
plan are in `doc/`, and the runs are recorded in `runs/`.

## Status

Both revisions are **signed off** at the current RTL (run 29). The intake drives `in_ready` low from the first
`clk` edge that samples `rst_n` low, so no transfer is taken while the core reset is on its way (both
revisions, commit 157212d), and run 29 rebuilt both revisions from synthesis. Its clock tree stage lets each
port clock gate's clones drive their registers without a subtree of their own, cuts a clone's registers at
gaps wider than a leaf, and holds each clock's port registers to a tolerance in proportion to its period
(commits 9865355 to 1c4eecc).

`tpr` was built in a clean clone of 037524e, whose clock tree is the same database as 1c4eecc's, and its whole
sign-off and own checks ran in a clean clone of 9c8416e on that database. It gave SIGNOFF PASS (28 groups
passed) and passes every own check: setup +15.6 ps at SS, hold +6.7 ps at FF (scan shift), no pin over its
slew or capacitance limit, clock slew 42.5 ps at TT, the port registers within 40.1 ps of the mean arrival at
SS, IR drop 2.27% on `VDD` and 2.51% on `VSS`, 51.2% utilization, die 33,939 um2. Its views pass
`check_abstract`, `check_views`, `check_model` (0.0 ps from flat timing at every timed port and corner) and
`check_gds`.

`tpr_wb` was built in a clean clone of 1c4eecc, and its whole sign-off and own checks ran in a clean clone of
2161ac5 on that database, with the base's final database for the `[frozen]` check. It gave SIGNOFF PASS (29
groups passed, the frozen ports, pins and outline among them): setup +4.6 ps at SS, hold +7.1 ps at FF (scan
shift), no pin over its slew or capacitance limit, clock slew 50.4 ps at TT, the port registers within 42.6 ps
of the mean arrival on `clk` and 56.7 ps on `axi_clk` (117.6 allowed) at SS, IR drop 2.24% on `VDD` and 2.34%
on `VSS`, die 33,939 um2. It passes every own check but `check_cells`, whose utilization, 58.3% against 54%,
stays open below. Its views pass the same four checks. Run 28's clock misses of `tpr_wb` (67.3 ps at a
completion-cost register, 60.5 ps of clock slew) are met in run 29 by the clock tree above. The release bars
(`signoff run --release`) passed on both revisions in run 29. Both layouts come from the flow's stages alone,
its ECO stages included: no ECO script or metal change outside the build was made for them, and the tree holds
none that they leave unused.

Releases 1.0 (commit b41200a, run 23) and 1.1 (commit 4aae237, run 26) were signed off with SIGNOFF PASS and
the release bars on both revisions, and hold the RTL before the fixes of runs 28 and 29.

All figures rest on the SRAM macros' typical-only views and are estimates.

## Targets and results

Figures rest on the SRAM macros' typical-only views and are estimates. "Run" names the record in `runs/`, and
the table after this one gives each run's commits. Sign-off figures are from `signoff run`; other figures come
from the flow's own reports on estimated parasitics, as marked.

| Target | Required | `tpr` | `tpr_wb` | Run |
|---|---|---|---|---|
| Setup in every mode and corner, 5% OCV | slack >= 0 at 1.176 ns | +15.6 ps at SS (sign-off, run 29) | +4.6 ps at SS (sign-off, run 29) | 29 |
| Hold in every mode and corner | slack >= 0, 8 ps uncertainty | +8.0 ps at FF in the functional mode, +6.7 ps at FF in scan shift (sign-off, run 29) | +7.2 ps at FF in the functional mode, +7.1 ps at FF in scan shift (sign-off, run 29) | 29 |
| Slew, capacitance | Liberty's limits | none over; worst slew 248.5 ps at SS against 320 (sign-off, run 29) | none over; worst slew 255.2 ps at SS (sign-off, run 29) | 29 |
| Clock slew | 60 ps at TT | 42.5 ps (sign-off, run 29) | 50.4 ps (sign-off, run 29) | 29 |
| Port registers about the mean arrival | within 58.8 ps | 40.1 ps at SS, 29.3 at TT, 26.3 at FF (sign-off and `check_port_clocks`, run 29) | 42.6 ps at SS, 32.1 at TT, 26.0 at FF on `clk`; 56.7 ps at SS on `axi_clk`, within 117.6 (sign-off and `check_port_clocks`, run 29) | 29 |
| Static IR drop | <= 3% per rail at SS | 2.27% VDD, 2.51% VSS (sign-off, run 29) | 2.24% VDD, 2.34% VSS (sign-off, run 29) | 29 |
| Sustained rate | >= 2,000 unsplit patches per kcycle | 2,000 | 2,000, and 2,000 with unequal weights | CI |
| Intake to cluster port | <= 14 cycles | 13 | 13 | CI |
| Outline | rectangle 1.3 times taller than wide, die <= 33,939 um2 | die 161.568 x 210.060 um, 33,939 um2 | same, pins identical to the base's | 10, 11 |
| Utilization | `tpr_wb` at 54%, base near 50% | 51.2% (`check_cells`, run 29) | 58.3%, `check_cells` fails (run 29; 59.0% in run 28, 57.7% in run 26); three attempts missed: -112 um2 by restructuring (run 18), -15 um2 without synthesis buffers (run 20), 50.1% after placement mapped for area but 275 ps short in the weighted pick (run 21) | 29 |
| Placed instances | about 48,000 planned | 56,146 synthesized; 72,197 standard cells after global-route repair, 9,462 of them hold buffers (run 10); 69,323 after hold repair, 6,168 of them hold buffers (run 12) | 72,033 synthesized | 10, 12 |
| Added logic of the final drop | about 8% | -- | +23.9% of cell area at synthesis, +19.4% after hold repair | 11 |
| `SUB_LANES` | nearest the planned size, 2 to 6 | 2 | 2 | 10 |
| Scan | 16 chains within 5%, shift through every chain | 16 chains shift through (`check_scan_shift`, final netlist of run 29) | the same (`check_scan_shift`, final netlist of run 29) | 29 |
| Four-state control outputs after reset | none unknown | none (`check_four_state`, run 29) | none (`check_four_state`, run 29) | 29 |
| SLVT share | <= 28% of cells | 2.6% (`check_cells`, run 29, final) | 3.5% (`check_cells`, run 29, final) | 29 |
| Layers, top's M7 tracks | signals M1 to M7, every third M7 track free | no shape on a top track, no signal on M8 or M9 (`check_m7_tracks`, run 29) | the same (`check_m7_tracks`, run 29) | 29 |
| Equivalence, structure, crossings, LVS, DRC, routing, grid | sign-off | pass (run 29) | pass, frozen pins included (run 29) | 29 |
| Coverage | 90% of lines and branches | 100% lines (743), 99.7% branches (330 of 331; sign-off, run 29) | 100% lines (774), 99.7% branches (355 of 356; sign-off, run 29) | CI |
| Mutants | 26 of 30 and 14 of 20 in control | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | CI |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (runs 15, 17, 19, 23, 26, 28 and 29), release bars passed (runs 23, 26 and 29) | SIGNOFF PASS (runs 19, 23, 25, 26 and 29; run 28 failed `clocks`), release bars passed (runs 23, 26 and 29) | 29 |

| Run | Made by the scripts of | Record |
|---|---|---|
| 10 | ae6576a (RTL of c6d82bd) | ae6576a |
| 11 | 573237e | ae6576a |
| 12 | cc53b40 to ddb7ae1 | 0ab224c |
| 15 | b699680, sign-off at 886dc28 | 11e5505, b94a20b |
| 16 | ffe8355 to hold repair, d162731 global route, 295597b after it | 11e5505, 29d7c74 |
| 17 | c1027c8, from a clean clone | b3e6d2e |
| 18 | 0928c19 (synthesis only) | 09d1477 |
| 19 | 54770da from the ECO, sign-off of `tpr_wb` again at b41200a | 33ae5cf |
| 20, 21 | scratch changes on 54770da, given in their records | 33ae5cf |
| 22 | b41200a, from a clean clone; stopped in the sign-off | b0ea82f |
| 23 | b41200a, from a clean clone: release 1.0 | fad7953 |
| 26 | 183a7aa to the detailed route, ECO at b2edc4a, GDS at a8aec18, views at 4244f51; `tpr_wb` after global route at 4aae237: release 1.1 | 15d54bd, 91a56af |
| 27 | `tpr`'s ECO from run 26's detailed route: 29dd174 (ECO route of the changed nets alone, failed), 73f00fd | 9347a54 |
| 28 | `tpr` at 47f090c, `tpr_wb` at 3cb539f, each from a clean clone; sign-off at e9ef4cf | d00ee06 and the commit that lands its sign-off |
| 29 | `tpr` at 037524e (RTL of 157212d; its clock tree is the same database at 1c4eecc), `tpr_wb` at 1c4eecc, each from a clean clone; sign-off of `tpr` at 9c8416e, of `tpr_wb` at 2161ac5 | 3cbcf77, and the commit that lands `tpr_wb`'s sign-off |
| CI | every commit (`make ci`) | -- |

## Outline and RTL freeze

The RTL of the base revision is frozen. An RTL change after freeze needs a reason from a report, a review
or a failing test; `SUB_LANES` 2 and the per-cluster completion clock gates are the two made since, each
with its reason in run 10. The `tpr_wb` RTL adds its logic under the define `TPR_WB`, and the base's
synthesized netlist is byte-identical with and without that code.

The outline is sized from the base's cell area after the clock tree and hold repair, grown by 8% for the
weighted-balancing logic, with the 20 macros (6,929 um2), at 54% utilization and 1.3 times taller than wide.
With `SUB_LANES` 2 and the measured hold margins, that area fell from 10,300 um2 (run 03) to 9,792 um2
(run 10's trial), so the outline was derived once more before the pins were fixed for both revisions:

| Item | Value |
|---|---|
| Die | 161.568 x 210.060 um, 33,939 um2 (was 164.16 x 213.30 um) |
| Core | 157.248 x 205.740 um, 32,352 um2 |
| Base cells and taps | 9,801 um2 after hold repair, 9,943 um2 after global-route repair (run 10) |

`tpr_wb` measured 23.9% more cell area than the base at synthesis, against the 8% that sized the outline, so
it will sit above 54% in this outline.

## Open

- `tpr_wb` at 58.3% utilization against 54% in run 29, 59.0% in run 28, 57.7% in runs 25 and 26 and release
  1.1, 58.0% in release 1.0 (`check_cells` fails). Its added logic is 23.9% of the base's at synthesis, against the 8% on which the
  outline was sized, and the 54% allows 10,541 um2 of cells and taps beside the macros, against 11,825 um2 in
  run 19. Three attempts missed: two exact restructurings of the
  weighted pick, -112 um2 at synthesis (run 18); synthesis's fanout buffers removed before placement, -15 um2
  at hold repair (run 20); the logic mapped for area, 50.1% after placement, but the weighted pick loop then
  missed the period by 275 ps and the repair left it 150.7 ps short after an hour (run 21). The limit is the
  one-cycle weighted pick, whose delay-mapped logic is the difference.
- No release was made by one `make signoff` of one commit from a clean clone since release 1.0. Run 26 ran
  each stage with the scripts that its stamp names, across 183a7aa to 4aae237. Run 28 built each revision in a
  clean clone of its own RTL commit and ran sign-off in a third, with the same RTL and flow, and run 29 did
  the same with a sign-off clone for each revision.
- The ECO's buffer for a net that its slew repair leaves over the limit is placed at the centre of the
  over-limit loads. Since run 24 the finishing stage judges every pin's slew and capacitance on the extracted
  wires at SS, TT and FF and stops on any over its limit, but the ECO itself does not place the buffer again.
  In run 19 it took one net of `tpr_wb` to 60.1 ps.
- Shift-mode hold: no stage before the ECO times the shift mode's port budgets. The ECO hold pass does, at FF
  alone since run 24.
- The ECO's incremental global routes accept overflow, which the ECO route, routing every net again, clears.
  Each names a congestion report for the global router (`reports/eco_congestion.rpt`,
  `reports/eco_hold_congestion.rpt`), but the router writes none after `-end_incremental`: in run 26 the hold
  pass of `tpr` ended with `GRT-0115` (routing finished with congestion) and no report file, so the overflow
  of an ECO is not measured.
- The ECO reads its timing again after each repair from its global routes and the SPEF extracted before the
  repair, and that SPEF still holds the old wire of every net that the repair split or changed. In run 26 it
  read `tpr` at -3.2 ps of setup at SS after the repair, on a path through the net of `_79440_` timed with the
  17 fF of wire that it had before the repair put `wire18037` on it, where the repair's own timer read
  +12.8 ps. The routed result is judged by the finishing stage and sign-off, but the ECO's decisions on
  the changed nets rest on those old wires.
- The ECO route routes the whole block again, in 65 to 81 minutes a revision (runs 23, 25 and 26). Routing
  only the changed nets, with every other wire kept, has failed four times. Runs 10, 14 and 26 marked 1.9
  million violations or crashed, because the ECO stages had extracted their parasitics in the session that
  wrote their database, and `extract_parasitics` rewrites every routed wire into one that reads back with
  shorts (run 27). With that fixed, run 27 routed `tpr`'s 339 changed nets to 4,165 and 2,007 markers, and its
  third iteration stopped with `DRT-1231` (a pin without an access point) on the scan input of a flop that
  the ECO had left alone. Its first two iterations took as long as a whole route's.
- Sessions of the flow that hold several corners count the port budgets from one register chosen for all of
  them, while sign-off, one corner at a time, chooses one for each. In run 25 the ECO stage, at SS and FF,
  read hold at SS +16.7 ps where a session of SS alone read `u_intake.patch_accepted[0]` at -11.6 ps. The
  ECO's hold pass at FF alone mended that endpoint, but no stage repairs hold at SS in a session of its own.
- After `repair_timing -hold`, OpenROAD's timer kept paths as they were before the repair's undone edits, and
  reported hold met where it was not (run 25). The ECO now reads its timing again after the repair. The
  stages before routing still judge their hold repair on the timer's own report.
- `check_model` times each corner's late and early models against flat timing of the netlist and SPEF, at the
  constraints' output load only. Since run 26 the clock-to-output tables are set to the measured arrivals at
  that load, so the check's 0.0 ps there shows that the timer reads them as intended, not how they follow
  other loads, where they take the slope of each output driver's own Liberty table. `write_timing_model`
  alone gave tables 9.7 to 15.0 ps late at SS at that load in run 26. The single model per corner that
  release 1.0 shipped lacks the derates and times hold at the outputs on the latest clock-to-output. Written the
  same way from run 24's base, such a model was optimistic by up to 59.6 ps in setup and 34.3 ps in hold at SS.

## Tools

The project needs these tools on the path, as installed on the ASAP7 machine image: `signoff` (the sign-off
command; only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
`make model` also needs `rumur` (Debian package), which `.ci/run` does not install because CI does not run
it.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` runs it at `-j 3`): sign-off of lock, design, bench, mutants and coverage for both revisions; the base's flow through global placement and scan stitching; the early sign-off on the placed database; the floorplan and scan check, and its check on broken inputs |
| `make synth`, `make floorplan`, ..., `make place`, `make global_route`, `make gds` | the flow stage by stage, into `build/$(REVISION)/` |
| `make ... REVISION=tpr_wb` | the same for the weighted-balancing revision, into `build/tpr_wb/` |
| `make views` | GDS, LEF abstract, late and early Liberty models at SS, TT and FF, netlist, SPEF and SDC of each mode, from the final database, then `check_abstract`, `check_views`, `check_model` and `check_gds` on them |
| `make test_check_abstract`, `make test_check_views`, `make test_check_model` | each view check on broken copies of the views |
| `make check_gds`, `make test_check_gds` | the views' GDS against their LEF abstract and the final GDS, and that check on broken copies of the GDS |
| `make model` | the Murphi models (outside CI) |
| `make -j 2 signoff` | both revisions from a clean checkout: every stage to GDS, ECO included, and the views of each, then the whole `signoff run` of each and the project's own checks on each; routers and sign-off runs take turns, because no two fit the machine's memory at once |
| `make signoff-tpr`, `make signoff-tpr_wb` | the same for one revision (`tpr_wb`'s sign-off needs the base's final database, so it builds the base too) |
| `make own-checks`, `make own-checks-negative` | the project's own checks on the latest database, and each of them on broken inputs |

`build/` is not committed. Each stage is rerun only when the content of its inputs or settings changes.
Detailed routing and the ECO route run on twelve threads and hold up to 34.3 GB (run 23), so nothing else heavy should run beside them.
