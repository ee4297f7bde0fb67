Run 25: tpr_wb routed and signed off with the flow after release 1.0
=====================================================================

Run 24 took ``tpr_wb`` to global route with the clock-tree stage that removes buffers without sinks. This run
routes it, runs the ECO, builds its views and signs it off. It started from run 24's global-route database.
The ECO stages were run three times, because the first two left a setup miss and a hold miss that the ECO's
own sessions did not see. The views are the first of ``tpr_wb`` with the late and early timing models.

Detailed route
--------------

The detailed route went from 19,092 markers after the first iteration to 0 after the seventh, in 84 minutes.
Before the ECO, setup at SS was +8.1 ps and hold at FF +5.3 ps on the extracted wires.

First ECO: a delay cell on a setup path
---------------------------------------

After the ECO, its hold pass and the ECO route, the finishing stage read setup at SS 18.7 ps short:

.. code-block:: text

   slow setup worst slack -18.7
   fast hold worst slack 9.5

   reports/final_paths.rpt (slow, clk), in_valid[1] to u_intake.head[8]:
      470.00  965.91 ^ input external delay
       22.02  987.93 ^ in_valid[1] (in)
      126.26 1114.20 ^ hold22054/Y (HB4xp67_ASAP7_75t_L)
       53.00 1167.20 ^ input1761/Y (BUFx2_ASAP7_75t_L)
      ...
               -18.69   slack (VIOLATED)

The delay cell came from the ECO stage's hold repair, which runs with SS and FF loaded and so sees setup. It
timed the nets that it created with no wire at all (``[WARNING EST-0027] no estimated parasitics. Using wire
load models.``), and it was given no setup margin. Once routed, the cell took 126 ps at SS and the input
buffer after it 53 ps. The ECO stage now estimates the wires of changed nets from their global routes, as
the hold pass already did, and its hold repair leaves ``ECO_SETUP_MARGIN`` (10 ps) of setup.

Second ECO: a hold miss that the sessions did not see
-----------------------------------------------------

With that change the ECO stage reported setup +11.1 ps at SS and the hold pass reported hold +10.2 ps at FF
after their repairs. The ECO route was stopped once sessions of one corner each on the hold pass's database
read hold 14.8 ps short at FF and 11.6 ps short at SS, both at
``u_intake.patch_accepted[0]`` from ``in_valid[1]``. That port's hold budget counts from the mean clock
arrival (426.9 ps at SS), and the register is clocked 47.6 ps after it.

The cause is the timer's state after ``repair_timing -hold``. Run again on the same database, the pass found
the endpoint at -14.7 ps, and after the pass the session reported the endpoint at +20.9 ps through
``in_valid[0]``, without the path from ``in_valid[1]``. Once the parasitics were read again, the same session
reported -14.7 ps. The buffers that the repair numbers but the database lacks (``hold22091``, ``hold22093``
and eight more) suggest that the repair undid edits and the timer kept the paths as they were before. The
ECO stage's setup figure was stale the same way: +3.0 ps at SS once read again, against +11.1.

Both ECO passes now read the parasitics again after their repair, report timing from there, and give each
hold miss that remains a delay cell at the endpoint's own pin, the smallest of HB1 to HB4 that mends it, which
delays no other path. An endpoint whose setup slack at SS is under ``ECO_MEND_SETUP`` (150 ps, above the
126 ps of the slowest delay cell in the first ECO) keeps its miss and is reported. The ECO stage, which has
SS loaded, writes those endpoints to a file that the hold pass at FF alone reads.

Third ECO
---------

.. code-block:: text

   == eco: after the repair, timed again
   slow setup worst slack 3.0
   fast hold worst slack 9.6
   eco: 0 hold misses mended at their pins, 0 kept for want of setup

   == eco_hold: after the repair, timed again
   fast hold worst slack -14.7
   eco_hold: u_intake.patch_accepted[0]$_SDFF_PN0_/D mended with HB3xp67_ASAP7_75t_L, hold 10.5 ps
   eco_hold: u_intake.head[0]$_SDFFE_PN0P_/D mended with HB2xp67_ASAP7_75t_L, hold 11.9 ps
   eco_hold: u_intake.c1_second$_SDFFE_PN0P_/D mended with HB1xp67_ASAP7_75t_L, hold 10.1 ps
   eco_hold: u_const_store.g_pair[0].g_bank[0].u_bank.u_macro/wdata_in[19] mended with HB1xp67_ASAP7_75t_L, hold 27.2 ps
   eco_hold: 4 hold misses mended at their pins, 0 kept for want of setup
   == eco_hold: after the mending
   fast hold worst slack 5.0

The ECO route went from 19,306 markers to 0 in seven iterations, in 71 minutes. The finishing stage read:

.. code-block:: text

   slow setup worst slack 9.0
   typical hold worst slack 16.4
   fast hold worst slack 9.4
   finish: no pin over its slew or capacitance limit at slow, typical, fast

Sign-off
--------

``make signoff-tpr_wb SIGNOFF_RECORD=tpr_wb`` ran the whole sign-off and the own checks on the final
database, from this repository's own checkout, so the lock check compared the locked limits:

.. code-block:: text

   SIGNOFF PASS tpr_wb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack/setup/func/SS: 0.008975 ns (at least 0), g_cluster[5].u_port.released$_SDFFE_PN0P_/QN to u_const_store.g_pair[0].g_bank[1].u_bank.u_macro/raddr_in[1]
   slack/hold/func/FF: 0.009357 ns (at least 0), g_cluster[4].u_port.range_words[57]$_DFF_P_/QN to g_cluster[4].u_port.cl_data[116]$_DFF_P_/D
   clocks/port_skew/func/SS/clk: 0.047284 ns (at most 0.0588), u_arbiter.done_valid_pin[1]$_SDFF_PN0_/CLK at 0.5128, mean 0.4655
   frozen/ports: 0 changes
   frozen/pins: 0 changes
   frozen/outline: 0 changes
   check_cells: FAIL slvt_share_pct 2.8 utilization_pct 57.7

.. list-table::
   :header-rows: 1

   * - ``tpr_wb``, sign-off
     - Run 23 (release 1.0)
     - Run 25
   * - Setup at SS
     - +4.9 ps
     - +9.0 ps, into a constant-store macro's address, no delay cell on the path
   * - Hold at FF, both modes
     - +10.1 ps
     - +9.4 ps
   * - Port registers about the mean arrival, SS, TT, FF
     - 50.9 ps at SS
     - 47.3, 40.7, 41.8 ps
   * - Worst data slew at SS
     - 262.5 ps
     - 246.2 ps
   * - Clock slew at TT
     - 44.5 ps
     - 47.4 ps
   * - IR drop, VDD and VSS
     - 2.46% worst rail
     - 2.33%, 2.46%
   * - Utilization, SLVT share (``check_cells``)
     - 58.0%, 2.9%
     - 57.7%, 2.8%
   * - Cell area, power, wire length
     - 11,630 um2, 142.0 mW, 703,379 um
     - 11,559 um2, 141.7 mW, 700,755 um
   * - Clock buffers without sinks
     - 54
     - 0

Every figure is an estimate, since it rests on the SRAM macros' typical-only views. The run recorded its
figures in ``signoff.csv`` for ``tpr_wb``. The ``[frozen]`` check compared the base's final database of run 24:
ports, pins and outline are unchanged. The own checks passed except ``check_cells``, whose utilization
miss is open after three attempts (runs 18, 20 and 21): 16 chains shift through, no unknown control output,
no shape on a top M7 track and no signal on M8 or M9, and ``check_port_clocks`` read 47.3 ps.

Views
-----

``make views`` built the late and early models of each corner from the final database. ``check_abstract``
and ``check_views`` passed. ``check_model`` failed on one port of 2,000:

.. code-block:: text

   FAIL: tpr_ss.lib: in_ready setup slack 54.7 ps in the model, 49.6 ps flat (+5.2)
   FAIL: tpr_ff.lib: in_ready setup slack 311.1 ps in the model, 305.5 ps flat (+5.6)
   FAIL: tpr_ff_early.lib: in_ready hold slack 306.3 ps in the model, 311.6 ps flat (-5.3)
   model_setup_diff_tt 4.9
   model_hold_diff_tt -4.9

Every other port is within 5 ps at every corner. ``in_ready`` was also the worst port of ``tpr`` (3.3 ps at SS,
3.8 ps at FF). Its clock-to-output in the model is early by about 5 ps in the late model and late by about 5 ps
in the early one, which is optimistic for setup and pessimistic for hold. The cause was not found. A trial
that scaled each clock-to-output table to the derated arrival at the outputs' 5 fF load instead of at the
arrival without derates left ``s_axil_rdata[4]`` 25.9 ps off, which shows that the chip-level timer does not
read these tables at the external load alone, and it was not kept.

The layout picture is ``img/tpr_wb_run25_routed.png``.

Not run
-------

- ``tpr`` was not run again with the ECO of this run. Its final database and sign-off are run 24's, made by
  the ECO before these changes, so a clean ``make signoff`` would route its ECO again with them.
- No release run and no ``signoff run --release`` were made with this flow.
