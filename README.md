# Fossa-TPR

Fossa-TPR is the tessellation patch redistributor of a desktop GPU front end. It sits between hull-shader
output and the eight geometry clusters, takes two patches a cycle, estimates the domain points of each from
its tessellation factors, splits costly patches into UV sub-ranges, gives each batch to the least-loaded
cluster that has credit, and sends descriptors and patch constants to eight 144-bit cluster ports. An order
table emits API-order tokens to primitive reassembly. The block is implemented flat in ASAP7 at 850 MHz as
the level `tpr`, with 20 SRAM macros.

![routed layout](runs/img/tpr_routed.png)

The specification is in `doc/` (`spec.rst`, `interface.rst`, `integration.rst`, `design_review.rst`,
`models.rst`, `verification.rst`). Runs are recorded in `runs/`.

## Status

The design is **not signed off**. Run 08 took the base revision from synthesis to a routed GDS with zero router
markers, and the whole `signoff run` was made on it in both modes at the slow, typical and fast corners. It
failed on hold at FF (two SRAM write-data pins, -7.0 ps), on slew at SS (132 pins), on the clock at the port
registers (one register 1.4 ps over) and clock slew (5 pins at TT), and on static IR drop (9.8% on VDD, 11.9%
on VSS). The project's own checks all passed on it. An ECO stage that repairs the slew and
hold misses on the routed database has been added to the flow after that run, but its routing session
crashed (run 09), so no database after the ECO exists. Every miss is listed in
`signoff/pending`. The weighted-balancing revision `tpr_wb` is not built.

## Targets and results

Figures at the slow corner rest on the SRAM macros' typical-only views and are estimates. "Run" names the
record in `runs/` and the commit that holds it. Sign-off figures are from `signoff run` on the run 08 GDS.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup in every mode and corner, 5% OCV | 1.176 ns, slack >= 0 | +9.2 ps at SS, +140.5 at TT, +212.1 at FF (estimate) | 08 |
| Hold in every mode and corner | slack >= 0 with 8 ps uncertainty | -7.0 ps at FF on two SRAM `wdata_in` pins; +34.3 at SS, +14.1 at TT (estimate) | 08 |
| Slew, capacitance | Liberty's and the SDC's limits | 132 pins over 320 ps at SS (worst 384 ps), 7 at TT, 6 at FF | 08 |
| Sustained rate | >= 2,000 unsplit patches per kcycle | 2,000 | 08 (sign-off `goals`) |
| Intake to cluster port | <= 14 cycles | 13 | 08 (sign-off `goals`) |
| Outline | rectangle 1.3 times taller than wide | die 164.16 x 213.30 um (1.299), 35,015 um2 | 04, 520d579 |
| Utilization | `tpr_wb` at 54%, base near 50% | base 51.6% routed; `tpr_wb` estimated at 54.1% | 08 (`check_cells`) |
| Pins by edge, macro orientation, pin channels, M7 obstructions | as the specification | `check_floorplan` passes | CI |
| Scan | 16 chains within 5%, shift through every chain | 16 chains of 653 to 654 flops, flush shifted through all 16 on the final netlist | 08 (`check_scan_shift`) |
| Four-state control outputs after reset | none unknown | none | 08 (`check_four_state`) |
| SLVT share | <= 28% of cells | 1.9% | 08 (`check_cells`) |
| Placed instances | about 48,000 | 56,936 synthesized, 75,741 standard cells routed, 12,231 of them hold buffers | 08 |
| Layers | signals M1 to M7, top's M7 tracks free, M8 and M9 power | no routed shape on a top track, no signal on M8 or M9 | 08 (`check_m7_tracks`) |
| Clock at port registers | within 5% of the period of the mean arrival | 60.2 ps at one of 2,137 port registers at SS, against 58.8 (sign-off); 53.2 ps in `check_port_clocks` | 08 |
| Clock slew | 60 ps | 95.6 ps at TT on 5 of 10,455 clock pins | 08 |
| Static IR drop | <= 3% per rail at SS | 9.8% VDD, 11.9% VSS (estimate, with the macros at 2.6 times the specification's power) | 08 |
| Equivalence, structure, crossings, LVS, routing, grid | sign-off | pass | 08 |
| Coverage | 90% of lines and branches | pass (bench coverage 100% lines, 99.7% branches) | CI |
| Mutants | 26 of 30 and 14 of 20 in control | 29 of 30 and 19 of 20 caught, with two survivors listed in `doc/verification.rst` | CI |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed, ir, slack, clocks, electrical and record failed | 08 |

## RTL freeze

The RTL is frozen for the base revision from this commit on. After freeze, an RTL change needs a reason from
a report, a review or a failing test.

The outline is frozen with it. It is sized from the base's cell area after clock tree and hold repair
(10,300 um2 in run 03), grown by 8% for the weighted-balancing logic, with the 20 macros (6,929 um2), at 54%
utilization and 1.3 times taller than wide:

| Item | Value |
|---|---|
| Die | 164.16 x 213.30 um, 35,015 um2 |
| Core | 159.84 x 208.98 um, 33,403 um2 |
| Base cell area, routed (run 08) | 10,306 um2 of cells and taps, 51.6% with the macros |
| `tpr_wb` estimate | 10,306 x 1.08 + 6,929 = 18,060 um2, 54.1% |

The routed base came out 6 um2 above the run 03 figure that sized the outline, so the estimate for `tpr_wb`
lies 0.1 point above 54%.

## Open

- Hold at FF misses by 7.0 ps on two constant-store SRAM write-data pins, and 132 pins break the slew limit at
  SS. The ECO stage repairs both on the routed database (3 hold buffers, 38 slew buffers), but its detailed
  route was first killed for lack of memory and then stopped with a segmentation fault (run 09).
- One port register is clocked 60.2 ps after the mean arrival (58.8 allowed), and five clock pins on one
  level-4 net of the tree see 95.6 ps of slew at TT. Neither is repaired by the ECO stage.
- Static IR drop is 9.8% on VDD and 11.9% on VSS, worst at the east dispatch-queue macros, with 12 feed points
  a rail 54 um apart (integration notes). signoff adds the specification's macro power to the macros'
  Liberty power, and the fakeram views' placeholder clock energy makes each macro draw 4.4 to 6.2 mW, so the
  analysis runs at 138 mW against about 53 mW with the specification's macro figures. The mean cell drop is
  3.3% even so, and the grid (1.6 um M8 and M9 straps on a 10.8 um pitch, single-track M7 straps) is the next
  work.
- The weighted-balancing revision `tpr_wb` is not built. Its rules, including the rescaling during a weight
  reload, are in the specification, and its cases are in the verification test plan.
- `SUB_LANES` stays at 4. Two lanes come nearest the planned 48,000 instances (56,226 against 56,936
  synthesized cells), but the testbench's directed pick cases are written for four lanes (run 02).

## Tools

The project needs these tools on the path, as installed on the ASAP7 machine image: `signoff` (the sign-off
command; only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
`make model` also needs `rumur` (Debian package), which `.ci/run` does not install because CI does not run
it.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage; the flow through global placement and scan stitching; the early sign-off on the placed database; the floorplan and scan check, and its check on broken inputs |
| `make synth`, `make floorplan`, ..., `make place` | the flow stage by stage, into `build/tpr/` |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | every stage from a clean checkout to GDS, ECO included, then `signoff run signoff/tpr.toml` and the project's own checks |
| `make own-checks`, `make own-checks-negative` | the project's own checks on the latest database, and each of them on broken inputs |

`build/` is not committed. Each stage is rerun only when the content of its inputs changes.
