module tpr
  import tpr_pkg::*;
#(
  parameter int SUB_LANES = 2
) (
  input  logic                         clk,
  input  logic                         axi_phase,
  input  logic                         rst_n,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                  scan_out,

  input  logic [1:0]                   in_valid,
  output logic                         in_ready,
  input  logic [2*ID_W-1:0]            in_id,
  input  logic [3:0]                   in_domain,
  input  logic [3:0]                   in_partition,
  input  logic [191:0]                 in_factor,
  input  logic [2*CONST_W-1:0]         in_const,

  output logic [CLUSTERS-1:0]          cl_valid,
  output logic [CLUSTERS*BEAT_W-1:0]   cl_data,
  input  logic [CLUSTERS-1:0]          cl_credit,
  input  logic [CLUSTERS-1:0]          cl_done_valid,
  input  logic [CLUSTERS*COST_W-1:0]   cl_done_cost,

  output logic [1:0]                   ord_valid,
  input  logic                         ord_ready,
  output logic [2*TOKEN_W-1:0]         ord_token,

  input  logic                         s_axil_awvalid,
  output logic                         s_axil_awready,
  input  logic [11:0]                  s_axil_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                   s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         s_axil_wvalid,
  output logic                         s_axil_wready,
  input  logic [31:0]                  s_axil_wdata,
  input  logic [3:0]                   s_axil_wstrb,
  output logic                         s_axil_bvalid,
  input  logic                         s_axil_bready,
  output logic [1:0]                   s_axil_bresp,
  input  logic                         s_axil_arvalid,
  output logic                         s_axil_arready,
  input  logic [11:0]                  s_axil_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                   s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         s_axil_rvalid,
  input  logic                         s_axil_rready,
  output logic [31:0]                  s_axil_rdata,
  output logic [1:0]                   s_axil_rresp,
  input  logic                         s_axil_aresetn
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // core reset, registered at the pin and once more for distribution
  logic reset_pin_n;
  logic core_rst_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    core_rst_n <= reset_pin_n;
  end

  // in_ready is held low from the first edge that samples rst_n low, by the pin value, then by the pin
  // register (which alone still holds a one-cycle reset at the next edge), then by the core reset
  logic intake_ready_rst_n;

  assign intake_ready_rst_n = rst_n && reset_pin_n && core_rst_n;

  // axi_clk
  // the registered phase opens the gate for the clk edge on which the chip's AXI4-Lite clock rises
  logic axi_phase_pin;
  logic axi_clk;

  always_ff @(posedge clk) begin
    axi_phase_pin <= axi_phase;
  end

  tpr_clock_gate u_axi_clock_gate (
    .clk(clk),
    .enable(axi_phase_pin),
    .test_enable(scan_en),
    .gated_clk(axi_clk)
  );

  // AXI4-Lite reset, sampled on axi_clk
  logic axil_rst_n;

  always_ff @(posedge axi_clk) begin
    axil_rst_n <= s_axil_aresetn;
  end

  // configuration and status
  logic [CLUSTERS-1:0]                cfg_cluster_enable;
  logic [COST_W-1:0]                  cfg_split_threshold;
`ifdef TPR_WB
  logic [CLUSTERS-1:0][WEIGHT_W-1:0]  cfg_weight;
  logic                               weight_reload;
`endif
  logic                               error_clear_valid;
  logic [2*CLUSTERS-1:0]              error_clear;
  logic [1:0]                         status;
  logic [2*CLUSTERS-1:0]              error;
  logic [31:0]                        patch_count;
  logic [31:0]                        batch_count;
  logic [31:0]                        cull_count;
  logic [CLUSTERS-1:0][LOAD_W-1:0]    load;
  logic [CLUSTERS-1:0][CREDIT_W-1:0]  credit;
  logic [1:0]                         patch_accepted;
  logic [1:0]                         patch_culled;
  logic                               batch_picked;
  logic [CLUSTERS-1:0]                error_load_underflow;
  logic [CLUSTERS-1:0]                error_credit_overflow;
  logic                               front_idle;
  logic                               back_idle;
  logic                               order_idle;

  // intake to cost lanes
  logic                       lane_valid;
  logic [1:0]                 lane_ready;
  logic [1:0]                 lane_present;
  logic [1:0][ID_W-1:0]       lane_id;
  logic [1:0][1:0]            lane_domain;
  logic [1:0][1:0]            lane_partition;
  logic [1:0][6*16-1:0]       lane_factor;
  logic [1:0][SEQ_W-1:0]      lane_seq;
  logic                       lanes_busy;
  logic [SEQ_W-1:0]           lanes_oldest_seq;

  // cost lanes to splitter
  logic [1:0]                 cost_valid;
  logic                       cost_ready;
  logic [1:0]                 cost_present;
  logic [1:0]                 cost_culled;
  patch_t [1:0]               cost_patch;
  logic [1:0][SEQ_W-1:0]      cost_seq;
  logic                       splitter_busy;
  logic [SEQ_W-1:0]           splitter_oldest_seq;

  // splitter to arbiter
  logic                       batch_valid;
  batch_t                     batch;
  logic                       batch_ready;
  logic                       back_oldest_valid;
  logic [SEQ_W-1:0]           back_oldest_seq;

  // constants
  logic [1:0]                 const_write_valid;
  logic [1:0][SLOT_W-1:0]     const_write_slot;
  logic [1:0][CONST_W-1:0]    const_write_data;
  logic [CLUSTERS-1:0]        const_request;
  logic [CLUSTERS-1:0][SLOT_W-1:0] const_slot;
  logic [CLUSTERS-1:0]        const_grant;
  logic [3:0][CONST_W-1:0]    pair_data;

  // pick to queues
  logic [CLUSTERS-1:0]        pick_load;
  logic [3:0][QUEUE_W-1:0]    pick_words;
  logic [2:0]                 pick_word_count;
  logic [SEQ_W-1:0]           pick_seq;
  logic [CLUSTERS-1:0]        word_freed;
  logic [CLUSTERS-1:0]        queue_oldest_valid;
  logic [CLUSTERS-1:0][SEQ_W-1:0] queue_oldest_seq;

  // order tokens
  logic                       token_valid;
  logic [TOKEN_W-1:0]         token;
  logic                       order_room;

  // front
  tpr_intake u_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready_rst_n(intake_ready_rst_n),
    .test_enable(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_id(in_id),
    .in_domain(in_domain),
    .in_partition(in_partition),
    .in_factor(in_factor),
    .in_const(in_const),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_present(lane_present),
    .lane_id(lane_id),
    .lane_domain(lane_domain),
    .lane_partition(lane_partition),
    .lane_factor(lane_factor),
    .lane_seq(lane_seq),
    .lanes_busy(lanes_busy),
    .lanes_oldest_seq(lanes_oldest_seq),
    .splitter_busy(splitter_busy),
    .splitter_oldest_seq(splitter_oldest_seq),
    .back_oldest_valid(back_oldest_valid),
    .back_oldest_seq(back_oldest_seq),
    .patch_accepted(patch_accepted),
    .front_idle(front_idle),
    .const_write_valid(const_write_valid),
    .const_write_slot(const_write_slot),
    .const_write_data(const_write_data)
  );

  tpr_cost_lane u_cost_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .in_valid(lane_valid),
    .in_ready(lane_ready[0]),
    .in_present(lane_present[0]),
    .in_id(lane_id[0]),
    .in_domain(lane_domain[0]),
    .in_partition(lane_partition[0]),
    .in_factor(lane_factor[0]),
    .in_seq(lane_seq[0]),
    .out_valid(cost_valid[0]),
    .out_ready(cost_ready),
    .out_present(cost_present[0]),
    .out_culled(cost_culled[0]),
    .out_patch(cost_patch[0]),
    .out_seq(cost_seq[0]),
    .oldest_valid(lanes_busy),
    .oldest_seq(lanes_oldest_seq)
  );

  // lane 1 is never older than lane 0, so its oldest sequence number is not used
  /* verilator lint_off PINCONNECTEMPTY */
  tpr_cost_lane u_cost_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .in_valid(lane_valid),
    .in_ready(lane_ready[1]),
    .in_present(lane_present[1]),
    .in_id(lane_id[1]),
    .in_domain(lane_domain[1]),
    .in_partition(lane_partition[1]),
    .in_factor(lane_factor[1]),
    .in_seq(lane_seq[1]),
    .out_valid(cost_valid[1]),
    .out_ready(cost_ready),
    .out_present(cost_present[1]),
    .out_culled(cost_culled[1]),
    .out_patch(cost_patch[1]),
    .out_seq(cost_seq[1]),
    .oldest_valid(),
    .oldest_seq()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tpr_splitter #(
    .SUB_LANES(SUB_LANES)
  ) u_splitter (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .cfg_split_threshold(cfg_split_threshold),
    .lane_valid(cost_valid),
    .lane_ready(cost_ready),
    .lane_present(cost_present),
    .lane_culled(cost_culled),
    .lane_patch(cost_patch),
    .lane_seq(cost_seq),
    .batch_valid(batch_valid),
    .batch(batch),
    .batch_ready(batch_ready),
    .patch_culled(patch_culled),
    .oldest_valid(splitter_busy),
    .oldest_seq(splitter_oldest_seq)
  );

  // back
  tpr_arbiter #(
    .SUB_LANES(SUB_LANES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .batch_valid(batch_valid),
    .batch(batch),
    .batch_ready(batch_ready),
    .cl_credit(cl_credit),
    .cl_done_valid(cl_done_valid),
    .cl_done_cost(cl_done_cost),
    .order_room(order_room),
    .cfg_cluster_enable(cfg_cluster_enable),
`ifdef TPR_WB
    .cfg_weight(cfg_weight),
    .weight_reload(weight_reload),
`endif
    .word_freed(word_freed),
    .queue_oldest_valid(queue_oldest_valid),
    .queue_oldest_seq(queue_oldest_seq),
    .pick_load(pick_load),
    .pick_words(pick_words),
    .pick_word_count(pick_word_count),
    .pick_seq(pick_seq),
    .token_valid(token_valid),
    .token(token),
    .batch_picked(batch_picked),
    .back_oldest_valid(back_oldest_valid),
    .back_oldest_seq(back_oldest_seq),
    .back_idle(back_idle),
    .load(load),
    .credit(credit),
    .error_load_underflow(error_load_underflow),
    .error_credit_overflow(error_credit_overflow)
  );

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_cluster
    logic               word_valid;
    logic [QUEUE_W-1:0] word_data;
    logic               word_forward;
    logic               word_take;
    logic               batch_sent;

    tpr_dispatch_queue u_queue (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .pick_load(pick_load[k]),
      .pick_words(pick_words),
      .pick_word_count(pick_word_count),
      .pick_seq(pick_seq),
      .word_valid(word_valid),
      .word_data(word_data),
      .word_forward(word_forward),
      .word_take(word_take),
      .batch_sent(batch_sent),
      .word_freed(word_freed[k]),
      .oldest_valid(queue_oldest_valid[k]),
      .oldest_seq(queue_oldest_seq[k])
    );

    tpr_cluster_port #(
      .SUB_LANES(SUB_LANES)
    ) u_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_en),
      .word_valid(word_valid),
      .word_data(word_data),
      .word_forward(word_forward),
      .word_take(word_take),
      .batch_sent(batch_sent),
      .const_request(const_request[k]),
      .const_slot(const_slot[k]),
      .const_grant(const_grant[k]),
      .pair_data(pair_data),
      .cl_valid(cl_valid[k]),
      .cl_data(cl_data[BEAT_W*k +: BEAT_W])
    );
  end

  tpr_const_store u_const_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .const_write_valid(const_write_valid),
    .const_write_slot(const_write_slot),
    .const_write_data(const_write_data),
    .read_request(const_request),
    .read_slot(const_slot),
    .read_grant(const_grant),
    .pair_data(pair_data)
  );

  // order tokens
  tpr_order_table u_order_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .token_valid(token_valid),
    .token(token),
    .order_room(order_room),
    .order_idle(order_idle),
    .ord_valid(ord_valid),
    .ord_token(ord_token),
    .ord_ready(ord_ready)
  );

  // configuration and status registers
  tpr_axil_regs u_axil_regs (
    .axi_clk(axi_clk),
    .axil_rst_n(axil_rst_n),
    .s_axil_aresetn(s_axil_aresetn),
    .core_rst_n(core_rst_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .cfg_cluster_enable(cfg_cluster_enable),
    .cfg_split_threshold(cfg_split_threshold),
`ifdef TPR_WB
    .cfg_weight(cfg_weight),
    .weight_reload(weight_reload),
`endif
    .error_clear_valid(error_clear_valid),
    .error_clear(error_clear),
    .status(status),
    .error(error),
    .patch_count(patch_count),
    .batch_count(batch_count),
    .cull_count(cull_count),
    .load(load),
    .credit(credit)
  );

  tpr_status u_status (
    .clk(clk),
    .rst_n(core_rst_n),
    .patch_accepted(patch_accepted),
    .patch_culled(patch_culled),
    .batch_picked(batch_picked),
    .error_load_underflow(error_load_underflow),
    .error_credit_overflow(error_credit_overflow),
    .front_idle(front_idle),
    .back_idle(back_idle),
    .order_idle(order_idle),
    .error_clear_valid(error_clear_valid),
    .error_clear(error_clear),
    .patch_count(patch_count),
    .batch_count(batch_count),
    .cull_count(cull_count),
    .error(error),
    .status(status)
  );

endmodule
