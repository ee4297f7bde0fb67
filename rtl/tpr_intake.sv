module tpr_intake
  import tpr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_rst_n,
  input  logic test_enable,

  input  logic [1:0] in_valid,
  output logic in_ready,
  input  logic [2*ID_W-1:0] in_id,
  input  logic [3:0] in_domain,
  input  logic [3:0] in_partition,
  input  logic [2*6*16-1:0] in_factor,
  input  logic [2*CONST_W-1:0] in_const,

  output logic lane_valid,
  input  logic [1:0] lane_ready,
  output logic [1:0] lane_present,
  output logic [1:0][ID_W-1:0] lane_id,
  output logic [1:0][1:0] lane_domain,
  output logic [1:0][1:0] lane_partition,
  output logic [1:0][6*16-1:0] lane_factor,
  output logic [1:0][SEQ_W-1:0] lane_seq,

  input  logic lanes_busy,
  input  logic [SEQ_W-1:0] lanes_oldest_seq,
  input  logic splitter_busy,
  input  logic [SEQ_W-1:0] splitter_oldest_seq,
  input  logic back_oldest_valid,
  input  logic [SEQ_W-1:0] back_oldest_seq,

  output logic [1:0] patch_accepted,
  output logic front_idle,

  output logic [1:0] const_write_valid,
  output logic [1:0][SLOT_W-1:0] const_write_slot,
  output logic [1:0][CONST_W-1:0] const_write_data
);

  logic accept;
  logic accept_pair;
  logic lanes_ready;
  logic c1_valid;
  logic c1_second;
  logic c1_take;
  logic c1_load;
  logic skid_valid;
  logic skid_second;
  logic skid_load;
  logic skid_valid_next;
  logic [SEQ_W-1:0] head;
  logic [SEQ_W-1:0] tail;
  logic [1:0] c1_lane_load;
  logic [1:0] skid_lane_load;
  logic [1:0] accept_lane;
  logic [1:0] const_stage_valid;

  // handshake
  assign accept = in_valid[0] & in_ready;
  assign accept_pair = accept & in_valid[1];
  assign accept_lane = {accept_pair, accept};

  // c1 pin register and skid
  assign lanes_ready = &lane_ready;
  assign c1_take = c1_valid & lanes_ready;
  assign c1_load = skid_valid ? c1_take : accept & (!c1_valid | c1_take);
  assign skid_load = accept & c1_valid & !c1_take;
  assign skid_valid_next = skid_valid ? !c1_take : skid_load;

  assign c1_lane_load[0] = c1_load;
  assign c1_lane_load[1] = c1_load & (skid_valid ? skid_second : in_valid[1]);
  assign skid_lane_load[0] = skid_load;
  assign skid_lane_load[1] = skid_load & in_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_second <= 1'b0;
      skid_valid <= 1'b0;
      skid_second <= 1'b0;
    end else begin
      c1_valid <= skid_valid | accept | (c1_valid & !c1_take);
      skid_valid <= skid_valid_next;
      if (c1_load) begin
        c1_second <= skid_valid ? skid_second : in_valid[1];
      end
      if (skid_load) begin
        skid_second <= in_valid[1];
      end
    end
  end

  assign lane_valid = c1_valid;
  assign lane_present = {c1_second, 1'b1};

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [SEQ_W-1:0] pin_seq;
    logic c1_clk;
    logic skid_clk;
    logic const_stage_clk;
    logic const_write_clk;
    logic [ID_W-1:0] skid_id;
    logic [1:0] skid_domain;
    logic [1:0] skid_partition;
    logic [6*16-1:0] skid_factor;
    logic [SEQ_W-1:0] skid_seq;
    logic [ID_W-1:0] c1_id;
    logic [1:0] c1_domain;
    logic [1:0] c1_partition;
    logic [6*16-1:0] c1_factor;
    logic [SEQ_W-1:0] c1_seq;
    logic [SLOT_W-1:0] const_stage_slot;
    logic [CONST_W-1:0] const_stage_data;
    logic [SLOT_W-1:0] write_slot;
    logic [CONST_W-1:0] write_data;

    assign pin_seq = head + SEQ_W'(l);

    tpr_clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_lane_load[l]),
      .test_enable(test_enable),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_id <= in_id[ID_W*l+ID_W-1:ID_W*l];
      skid_domain <= in_domain[2*l+1:2*l];
      skid_partition <= in_partition[2*l+1:2*l];
      skid_factor <= in_factor[96*l+95:96*l];
      skid_seq <= pin_seq;
    end

    tpr_clock_gate u_c1_gate (
      .clk(clk),
      .enable(c1_lane_load[l]),
      .test_enable(test_enable),
      .gated_clk(c1_clk)
    );

    always_ff @(posedge c1_clk) begin
      if (skid_valid) begin
        c1_id <= skid_id;
        c1_domain <= skid_domain;
        c1_partition <= skid_partition;
        c1_factor <= skid_factor;
        c1_seq <= skid_seq;
      end else begin
        c1_id <= in_id[ID_W*l+ID_W-1:ID_W*l];
        c1_domain <= in_domain[2*l+1:2*l];
        c1_partition <= in_partition[2*l+1:2*l];
        c1_factor <= in_factor[96*l+95:96*l];
        c1_seq <= pin_seq;
      end
    end

    assign lane_id[l] = c1_id;
    assign lane_domain[l] = c1_domain;
    assign lane_partition[l] = c1_partition;
    assign lane_factor[l] = c1_factor;
    assign lane_seq[l] = c1_seq;

    // constants go straight toward the store, two register stages
    tpr_clock_gate u_const_stage_gate (
      .clk(clk),
      .enable(accept_lane[l]),
      .test_enable(test_enable),
      .gated_clk(const_stage_clk)
    );

    always_ff @(posedge const_stage_clk) begin
      const_stage_slot <= pin_seq[SLOT_W-1:0];
      const_stage_data <= in_const[CONST_W*l+CONST_W-1:CONST_W*l];
    end

    tpr_clock_gate u_const_write_gate (
      .clk(clk),
      .enable(const_stage_valid[l]),
      .test_enable(test_enable),
      .gated_clk(const_write_clk)
    );

    always_ff @(posedge const_write_clk) begin
      write_slot <= const_stage_slot;
      write_data <= const_stage_data;
    end

    assign const_write_slot[l] = write_slot;
    assign const_write_data[l] = write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      const_stage_valid <= '0;
      const_write_valid <= '0;
    end else begin
      const_stage_valid <= accept_lane;
      const_write_valid <= const_stage_valid;
    end
  end

  // slot ring
  logic [SEQ_W-1:0] used;
  logic room;
  logic [SEQ_W-1:0] front_oldest;
  logic [SEQ_W-1:0] front_oldest_held;
  logic [SEQ_W-1:0] front_distance;
  logic [SEQ_W-1:0] back_distance;
  logic back_older;

  // room is judged against the tail of the previous cycle, which can only free slots later
  assign used = head - tail;
  assign room = accept_pair ? used <= 10'd508 : (accept ? used <= 10'd509 : used <= 10'd510);

  assign front_oldest = splitter_busy ? splitter_oldest_seq : (lanes_busy ? lanes_oldest_seq : (c1_valid ? lane_seq[0] : head));

  assign front_distance = front_oldest_held - tail;
  assign back_distance = back_oldest_seq - tail;
  assign back_older = back_oldest_valid & (back_distance < front_distance);

  // in_ready has a reset of its own, low from the first edge that samples the pin reset low, so that no
  // transfer is taken while the core reset is on its way to the registers behind the port
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !skid_valid_next & room;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      front_oldest_held <= '0;
      front_idle <= 1'b1;
      patch_accepted <= '0;
    end else begin
      if (accept) begin
        head <= head + (accept_pair ? 10'd2 : 10'd1);
      end
      tail <= back_older ? back_oldest_seq : front_oldest_held;
      front_oldest_held <= front_oldest;
      front_idle <= !(splitter_busy | lanes_busy | c1_valid);
      patch_accepted <= {accept_pair, accept & !in_valid[1]};
    end
  end

endmodule
