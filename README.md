# Fossa-TPR

Fossa-TPR is the tessellation patch redistributor of a desktop GPU front end. It sits between hull-shader
output and the eight geometry clusters, takes two patches a cycle, estimates the domain points of each from
its tessellation factors, splits costly patches into UV sub-ranges, gives each batch to the least-loaded
cluster that has credit, and sends descriptors and patch constants to eight 144-bit cluster ports. An order
table emits API-order tokens to primitive reassembly. The block is implemented flat in ASAP7 at 850 MHz as
the level `tpr`, with 20 SRAM macros. It ships in two revisions with one outline and one set of pins: the
base revision `tpr` and the weighted-balancing revision `tpr_wb`, selected by `REVISION`.

![routed layout of run 15, standard cells in green, filler cells left out](runs/img/tpr_run15_routed.png)

The picture of `tpr_wb` (run 17) is `runs/img/tpr_wb_run17_routed.png`.

The specification is in `doc/` (`spec.rst`, `interface.rst`, `integration.rst`, `design_review.rst`,
`models.rst`, `verification.rst`). Runs are recorded in `runs/`.

## Status

Release 1.0 is not stated, because `tpr_wb` is not signed off.

The base revision `tpr` is **signed off**. Run 17, one `make -j 2 signoff` from a clean clone of commit
c1027c8 into an empty build folder, rebuilt it byte for byte as run 15 (final DEF and netlist identical, GDS
equal apart from its dates) and gave SIGNOFF PASS in its whole `signoff run signoff/tpr.toml` (both modes,
SS, TT and FF, on the final GDS), with every own check passing. Setup is +7.5 ps at SS, hold +6.7 ps at FF,
no slew or capacitance pin is over its limit, clock slew is 48.8 ps at TT, the port registers lie 55.4 ps
from the mean arrival at SS (58.8 allowed), and static IR drop is 2.26% on `VDD` and 2.72% on `VSS`. These
figures rest on the SRAM macros' typical-only views and are estimates.

The weighted-balancing revision `tpr_wb` is **not signed off**. Run 17 routed it in the base's outline and
pins with no violation. Its whole sign-off passes 27 groups, among them `frozen` (the base's ports, pins and
outline), IR (2.46%) and DRC, with setup +4.3 ps at SS and hold +9.9 ps at FF. It fails on slew, five pins
of one net at 359.5 ps against 320, and failed structure on a constant output missing from the configuration,
since added. It sits at 58% utilization, above the 54% for which the outline was sized, so `check_cells`
fails (run 18 gives the cause). `signoff/pending` lists the slew miss.

## Targets and results

Figures rest on the SRAM macros' typical-only views and are estimates. "Run" names the record in `runs/`, and
the table after this one gives each run's commits. Sign-off figures are from `signoff run`; other figures come
from the flow's own reports on estimated parasitics, as marked.

| Target | Required | `tpr` | `tpr_wb` | Run |
|---|---|---|---|---|
| Setup in every mode and corner, 5% OCV | slack >= 0 at 1.176 ns | +7.5 ps at SS (sign-off, runs 15 and 17) | +4.3 ps at SS (sign-off, run 17) | 15, 17 |
| Hold in every mode and corner | slack >= 0, 8 ps uncertainty | +6.7 ps at FF in both modes (sign-off, runs 15 and 17) | +9.9 ps at FF in shift, +14.8 in function (sign-off, run 17) | 15, 17 |
| Slew, capacitance | Liberty's limits | none over; worst slew 252.9 ps at SS against 320 (sign-off, run 15) | 5 pins of one net over, worst 359.5 ps against 320 (sign-off, run 17) | 15, 17 |
| Clock slew | 60 ps at TT | 48.8 ps (sign-off, run 15) | 51.4 ps at SS at the tree stage (run 16) | 15, 16 |
| Port registers about the mean arrival | within 58.8 ps | 55.4 ps at SS, 45.0 at TT, 38.7 at FF (sign-off, run 15) | 45.7 ps at SS on global-route estimates (run 16) | 15, 16 |
| Static IR drop | <= 3% per rail at SS | 2.26% VDD, 2.72% VSS (sign-off, run 15) | 2.46% worst rail (sign-off, run 17) | 15, 17 |
| Sustained rate | >= 2,000 unsplit patches per kcycle | 2,000 | 2,000, and 2,000 with unequal weights | CI |
| Intake to cluster port | <= 14 cycles | 13 | 13 | CI |
| Outline | rectangle 1.3 times taller than wide, die <= 35,016 um2 | die 161.568 x 210.060 um, 33,939 um2 | same, pins identical to the base's | 10, 11 |
| Utilization | `tpr_wb` at 54%, base near 50% | 52.1% (`check_cells`, runs 15 and 17) | 58.0%, `check_cells` fails (run 17) | 15, 17 |
| Placed instances | about 48,000 planned | 56,146 synthesized; 72,197 standard cells after global-route repair, 9,462 of them hold buffers (run 10); 69,323 after hold repair, 6,168 of them hold buffers (run 12) | 72,033 synthesized | 10, 12 |
| Added logic of the final drop | about 8% | -- | +23.9% of cell area at synthesis, +19.4% after hold repair | 11 |
| `SUB_LANES` | nearest the planned size, 2 to 6 | 2 | 2 | 10 |
| Scan | 16 chains within 5%, shift through every chain | 16 chains of 645 to 646 flops shift through (`check_scan_shift`, run 15's final netlist) | 16 chains of 670 to 671 (run 16, scan order) | 15, 16 |
| Four-state control outputs after reset | none unknown | none (`check_four_state`, run 15) | not run | 15 |
| SLVT share | <= 28% of cells | 2.0% (`check_cells`, run 15 final) | 2.9% after global route (run 16) | 15, 16 |
| Layers, top's M7 tracks | signals M1 to M7, every third M7 track free | no shape on a top track, no signal on M8 or M9 (`check_m7_tracks`, run 15) | not run | 15 |
| Equivalence, structure, crossings, LVS, DRC, routing, grid | sign-off | pass (runs 15 and 17) | equivalence, crossings, LVS, grid and frozen pins pass; structure failed on a missing allow entry, since added (run 17) | 15, 17 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | 100% lines, 99.7% branches | CI |
| Mutants | 26 of 30 and 14 of 20 in control | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | CI |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (runs 15 and 17) | not signed off (run 17) | 15, 17 |

| Run | Made by the scripts of | Record |
|---|---|---|
| 10 | ae6576a (RTL of c6d82bd) | ae6576a |
| 11 | 573237e | ae6576a |
| 12 | cc53b40 to ddb7ae1 | 0ab224c |
| 15 | b699680, sign-off at 886dc28 | 11e5505, b94a20b |
| 16 | ffe8355 to hold repair, d162731 global route, 295597b after it | 11e5505, 29d7c74 |
| 17 | c1027c8, from a clean clone | b3e6d2e |
| 18 | 0928c19 (synthesis only) | 09d1477 |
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

- Release 1.0 is not stated: `tpr_wb` is not signed off. Its slew miss is five pins of `net21519`, 359.5 ps
  against 320, on a repair buffer 75 to 100 um from its loads. The ECO's slew repair, 25% inside the limit,
  ran before the ECO route routed every net again, and why it left this net has not been found.
- `tpr_wb` at 58% utilization against 54%: its added logic is 23.9% of the base's at synthesis, against the 8%
  on which the outline was sized, and the one-cycle weighted pick needs most of it (run 18). Two exact
  restructurings measured -112 um2 of the 1,300 um2 needed and were not taken.
- 48 buffers on the clock tree (30 leaf buffers, 17 delay buffers and one repair buffer) drive nothing in run
  15's final database, left without sinks after the clock-tree stage moved their registers and macro clock
  pins to leaves of their own. They load their parent nets and serve no function, and the flow does not yet
  remove them.
- Port registers: 55.4 ps at SS in run 15's sign-off, 3.4 ps inside the limit. The latest registers sit
  behind cloned gates that keep two buffer levels of their own.
- The worst setup path (+7.5 ps) carries two hold buffers ahead of a constant-store macro's address pin.
- Shift-mode hold: no stage before the ECO times the shift mode's port budgets; the ECO hold pass does, at two
  corners, and so also repairs some generated-clock hold misses that the sign-off does not see.
- The Liberty, SPEF and SDC views are read by no check in `make`. The views of run 15 were built by `make
  views`, and its Liberty files were read in OpenSTA outside `make` (the integration notes give the arcs).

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
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode, from the final database |
| `make model` | the Murphi models (outside CI) |
| `make -j 2 signoff` | both revisions from a clean checkout: every stage to GDS, ECO included, and the views of each, then the whole `signoff run` of each and the project's own checks on each; routers and sign-off runs take turns, because no two fit the machine's memory at once |
| `make signoff-tpr`, `make signoff-tpr_wb` | the same for one revision (`tpr_wb`'s sign-off needs the base's final database, so it builds the base too) |
| `make own-checks`, `make own-checks-negative` | the project's own checks on the latest database, and each of them on broken inputs |

`build/` is not committed. Each stage is rerun only when the content of its inputs or settings changes.
Detailed routing and the ECO route run on twelve threads and hold up to 31 GB (runs 14 and 15), so nothing else heavy should run beside them.
