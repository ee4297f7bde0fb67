Run 11: first flow run of tpr_wb
================================

``tpr_wb`` was taken through the base's flow, stage for stage, from its own synthesis (``REVISION=tpr_wb``,
commit 573237e) in the outline of run 10. Stages ran on four threads beside run 10's detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 141 s
     - 72,033 cells, 2.8% SLVT
   * - floorplan, grid, scan swap
     - 141 s
     - every pin and the die identical to run 10's floorplan, compared pin box by pin box
   * - global placement, scan stitch, detailed placement
     - 1,129 s
     - 16 chains
   * - clock tree
     - 871 s
     - port registers from -29.9 to +132.2 ps of the mean arrival at SS before the group was balanced;
       3 of 1,709 clock nets above 45 ps at SS (53.5 ps worst)
   * - repair
     - 2,360 s
     - SS setup -62.8 ps after the tree, +9.4 ps after repair; FF hold +14.5 ps
   * - hold repair
     - 470 s
     - 1,033 hold buffers at FF reported, FF hold +11.7 ps; 88,408 cells, 9,458 of them hold buffers,
       11,701 um2 of cells and taps, 58% utilization with the macros
   * - global route
     - 8,183 s
     - no overflow (M2 45%, M3 51%, M5 34%, M7 12% of the derated resources); 850,768 um of wire;
       SS setup -89.0 ps before the stage's repair and -15.9 ps after it (TNS -96.7 ps), FF hold +12.2 ps

The weighted balancing costs 1,900 um2 of cells and taps after hold repair (+19.4% over run 10's 9,801 um2),
against the 8% that sized the outline, so ``tpr_wb`` sits at 58% and not at 54%. Most of the growth is in
the C6 multipliers and the scaled loads (the specification's Weighted balancing section). Setup met after
repair at SS on placement parasitics, so the weighted pick loop holds its one cycle at this stage.

The global route was run again from the saved hold-repair database in the next session, beside run 10's
detailed route. It was not routed in detail, because one detailed route fills the machine's memory, and the
base's clock tree, scan order and grid changed in run 12: ``tpr_wb`` takes those changes in its next run.
