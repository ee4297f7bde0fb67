`timescale 1ns/1ps

module tpr_tb;

  import tpr_tb_pkg::*;

  localparam int MAX_CYCLES = 60000;
  localparam int MAX_ERRORS = 20;
  localparam int FULL_BATCH_COST = 1300;

  // pins
  logic clk = 1'b1;
  logic axi_phase = 1'b1;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [1:0] in_valid = '0;
  wire in_ready;
  logic [31:0] in_id = '0;
  logic [3:0] in_domain = '0;
  logic [3:0] in_partition = '0;
  logic [191:0] in_factor = '0;
  logic [255:0] in_const = '0;
  wire [7:0] cl_valid;
  wire [1151:0] cl_data;
  logic [7:0] cl_credit = '0;
  logic [7:0] cl_done_valid = '0;
  logic [127:0] cl_done_cost = '0;
  wire [1:0] ord_valid;
  logic ord_ready = 1'b0;
  wire [63:0] ord_token;
  logic s_axil_aresetn = 1'b0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  tpr dut (
    .clk(clk),
    .axi_phase(axi_phase),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_id(in_id),
    .in_domain(in_domain),
    .in_partition(in_partition),
    .in_factor(in_factor),
    .in_const(in_const),
    .cl_valid(cl_valid),
    .cl_data(cl_data),
    .cl_credit(cl_credit),
    .cl_done_valid(cl_done_valid),
    .cl_done_cost(cl_done_cost),
    .ord_valid(ord_valid),
    .ord_ready(ord_ready),
    .ord_token(ord_token),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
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
    .s_axil_arprot(s_axil_arprot),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  // run control
  int cluster_count = CLUSTERS;
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.176;
  int cycle = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit started = 1'b0;
  event tick;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(int n);
    if (n <= 1) return 0;
    return int'(random_word() % 32'(n));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  // scoreboard records
  typedef struct {
    lane_t lane;
    int transfer;
    int lane_number;
    int intake;
    bit culled;
    logic [41:0] processed;
    int cost;
    int threshold;
    int split_log2;
    int batch_base;
    int first_batch;
    int batch_count;
    int last_beat;
    bit latency_counted;
  } patch_record_t;

  typedef struct {
    int patch0;
    int patch1;
    bit split;
    int first_index;
    int items;
    int cost;
    int beats;
    int words;
    int intake;
    int pick_low;
    int cluster;
    int token_cluster;
    int token_edge;
    int first_beat;
    int last_beat;
  } batch_record_t;

  typedef struct {
    lane_t lane0;
    lane_t lane1;
    logic [1:0] valid;
    int gap;
    int bad_cycles;
    bit latency;
  } transfer_t;

  patch_record_t patches[$];
  batch_record_t batches[$];
  int transfer_first_patch[$];
  int transfer_latency[$];
  int id_map[int];
  int id_counter = 0;
  int slot_base = 0;
  bit slot_known = 1'b0;
  int token_pointer = 0;
  int patch_count = 0;
  int last_intake_edge = 0;
  int delivered_floor = 0;
  int cull_count = 0;
  int epoch_edge = 0;
  int current_threshold = 32'h200;
  int sub_lanes = 0;
  bit probing = 1'b0;
  int latency_max = 0;
  int latency_samples = 0;
  int split_latency_max = 0;
  bit latency_check = 1'b0;

  // intake sender
  transfer_t send_queue[$];
  bit send_active = 1'b0;
  int send_gap = 0;
  int send_bad = 0;
  bit sender_hold = 1'b0;
  bit sender_release_on_commit = 1'b0;
  int accepted_patches = 0;
  int first_accept_after_reset = -1;

  // cluster models
  int credit_delay[8];
  int credit_jitter[8];
  bit credit_hold[8];
  int credit_allow[8];
  int done_delay[8];
  bit done_hold[8];
  int credit_due[8][$];
  int done_due[8][$];
  int done_cost[8][$];
  int receiving[8];
  int receive_beat[8];
  int occupancy[8];
  int last_received[8];
  int batches_received[8];
  int bench_load[8];
  int credit_release_at[8][$];
  bit done_once[8];
  int done_release_at[8][$];
  bit inject_credit[8];
  int inject_credit_cycle[8];
  int inject_done[8];
  bit models_active = 1'b0;

  // reassembly model
  int order_ready_percent = 100;
  int order_ready_period = 0;
  int tokens_received = 0;

  // pick checker
  int pick_pointer = 0;
  int picks_checked = 0;
  int picks_exact = 0;
  int charged_cost[8];
  int charged_beats[8];
  int last_assigned[8];
  int credit_sum[];
  longint done_sum[];
  int enable_cycle[$];
  int enable_value[$];
  bit require_exact_picks = 1'b0;

  // core reset tracking
  bit core_reset_driven = 1'b0;
  bit core_reset_request = 1'b0;
  bit in_core_reset = 1'b1;
  int core_n = 1;
  int core_m = -1;
  int core_resets = 0;

  // idle and rate checks
  bit require_ready = 1'b0;
  bit expect_idle = 1'b0;
  int ready_low_cycles = 0;

  // axi master and slave model
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int mode;
    int gap;
    int response_delay;
    bit check;
    logic [31:0] expected;
    logic [31:0] mask;
    int tag;
  } axi_request_t;

  axi_request_t write_queue[$];
  axi_request_t read_queue[$];
  int request_state[int];
  logic [31:0] request_data[int];
  int request_edge[int];
  int next_tag = 1;
  bit axi_reset_request = 1'b0;
  bit axi_reset_driven = 1'b0;
  int axi_reset_low_edge = -100;
  int axi_reset_high_edge = -100;
  bit slave_in_reset = 1'b1;
  bit axi_judge = 1'b0;
  int master_start = 0;

  bit write_busy = 1'b0;
  axi_request_t write_current;
  bit aw_sent = 1'b0;
  bit w_sent = 1'b0;
  int write_wait = 0;
  int bready_wait = 0;
  bit read_busy = 1'b0;
  axi_request_t read_current;
  bit ar_sent = 1'b0;
  int rready_wait = 0;

  bit model_aw = 1'b0;
  bit model_w = 1'b0;
  bit model_b = 1'b0;
  bit model_r = 1'b0;
  logic [11:0] model_aw_addr = '0;
  logic [31:0] model_w_data = '0;
  logic [3:0] model_w_strb = '0;
  bit model_r_known = 1'b0;
  logic [31:0] model_r_data = '0;
  logic [31:0] model_r_first = '0;
  bit model_r_seen = 1'b0;
  bit model_r_status = 1'b0;
  int model_r_edge = 0;
  int status_checks = 0;
  logic [7:0] reg_enable = 8'hFF;
  logic [31:0] reg_weight = WEIGHT_RESET;
  int weight_cycle[$];
  logic [31:0] weight_value[$];
  logic [1:0] expected_bresp = RESP_OKAY;
  int weight_commits = 0;
  int weight_refusals = 0;
  logic [15:0] reg_threshold = 16'h0200;
  int commits = 0;

  logic previous_awvalid = 1'b0;
  logic previous_awready = 1'b0;
  logic previous_wvalid = 1'b0;
  logic previous_wready = 1'b0;
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic previous_arvalid = 1'b0;
  logic previous_arready = 1'b0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic previous_aresetn = 1'b0;
  logic [11:0] previous_awaddr = '0;
  logic [11:0] previous_araddr = '0;
  logic [31:0] previous_wdata = '0;
  logic [3:0] previous_wstrb = '0;
  logic [31:0] previous_rdata = '0;
  logic [40:0] axi_snapshot = '0;

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) cycle = cycle + 1;

  always @(negedge clk) engine();

  // outputs come from registers, so they hold from a quarter period after an edge to the next edge
  logic [1267:0] outputs_early;
  always @(posedge clk) begin
    #(period_ns / 4.0);
    outputs_early = {in_ready, cl_valid, cl_data, ord_valid, ord_token, s_axil_awready, s_axil_wready, s_axil_bvalid,
                     s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_rdata};
    #(period_ns / 2.0);
    if (cycle >= 4 && outputs_early !== {in_ready, cl_valid, cl_data, ord_valid, ord_token, s_axil_awready, s_axil_wready,
                                         s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp,
                                         s_axil_rdata})
      fail("an output changed between clock edges, after the inputs changed");
  end

  // scoreboard

  function automatic logic [15:0] new_id();
    logic [15:0] id;
    id = 16'(id_counter * 40503 + 23130);
    id_counter++;
    return id;
  endfunction

  function automatic int patch_slot(int p);
    return (slot_base + p) % SLOTS;
  endfunction

  function automatic void scoreboard_reset();
    patches.delete();
    batches.delete();
    transfer_first_patch.delete();
    transfer_latency.delete();
    id_map.delete();
    id_counter = 0;
    slot_known = 1'b0;
    token_pointer = 0;
    delivered_floor = 0;
    patch_count = 0;
    cull_count = 0;
    pick_pointer = 0;
    for (int k = 0; k < cluster_count; k++) begin
      credit_due[k].delete();
      done_due[k].delete();
      done_cost[k].delete();
      receiving[k] = -1;
      receive_beat[k] = 0;
      occupancy[k] = 0;
      last_received[k] = -1;
      bench_load[k] = 0;
      charged_cost[k] = 0;
      charged_beats[k] = 0;
      last_assigned[k] = -1;
    end
  endfunction

  function automatic void add_unsplit(int p0, int p1);
    batch_record_t b;
    b.patch0 = p0;
    b.patch1 = p1;
    b.split = 1'b0;
    b.first_index = 0;
    b.items = p1 >= 0 ? 2 : 1;
    b.cost = patches[p0].cost + (p1 >= 0 ? patches[p1].cost : 0);
    b.beats = batch_beats(1'b0, b.items);
    b.words = batch_words(1'b0, b.items);
    b.intake = patches[p0].intake;
    b.pick_low = -1;
    b.cluster = -1;
    b.token_cluster = -1;
    b.token_edge = -1;
    b.first_beat = -1;
    b.last_beat = -1;
    patches[p0].first_batch = batches.size();
    patches[p0].batch_count = 1;
    if (p1 >= 0) begin
      patches[p1].first_batch = batches.size();
      patches[p1].batch_count = 1;
    end
    batches.push_back(b);
  endfunction

  function automatic void add_split(int p);
    batch_record_t b;
    int n;
    n = 1 << patches[p].split_log2;
    patches[p].first_batch = batches.size();
    patches[p].batch_count = split_batch_count(patches[p].split_log2, sub_lanes);
    for (int first = 0; first < n; first += sub_lanes) begin
      b.patch0 = p;
      b.patch1 = -1;
      b.split = 1'b1;
      b.first_index = first;
      b.items = split_batch_items(patches[p].split_log2, first, sub_lanes);
      b.cost = b.items * (patches[p].cost >> patches[p].split_log2);
      b.beats = batch_beats(1'b1, b.items);
      b.words = batch_words(1'b1, b.items);
      b.intake = patches[p].intake;
      b.pick_low = -1;
      b.cluster = -1;
      b.token_cluster = -1;
      b.token_edge = -1;
      b.first_beat = -1;
      b.last_beat = -1;
      batches.push_back(b);
    end
  endfunction

  function automatic void form_batches(int p0, int p1);
    bit unsplit0;
    bit unsplit1;
    unsplit0 = !patches[p0].culled && patches[p0].split_log2 == 0;
    unsplit1 = p1 >= 0 && !patches[p1].culled && patches[p1].split_log2 == 0;
    patches[p0].batch_base = batches.size();
    if (unsplit0 && unsplit1) begin
      add_unsplit(p0, p1);
    end else begin
      if (!patches[p0].culled) begin
        if (unsplit0) add_unsplit(p0, -1);
        else add_split(p0);
      end
      if (p1 >= 0 && !patches[p1].culled) begin
        if (unsplit1) add_unsplit(p1, -1);
        else add_split(p1);
      end
    end
  endfunction

  function automatic int add_patch(lane_t lane, int lane_number, int at_edge);
    patch_record_t p;
    p.lane = lane;
    p.transfer = transfer_first_patch.size();
    p.lane_number = lane_number;
    p.intake = at_edge;
    p.culled = patch_culled(lane.domain, lane.factors);
    p.processed = processed_factors(lane.domain, lane.partition, lane.factors);
    p.cost = patch_cost(lane.domain, lane.partition, p.processed);
    p.threshold = current_threshold;
    p.split_log2 = p.culled ? 0 : split_level(p.cost, p.threshold);
    p.batch_base = -1;
    p.first_batch = -1;
    p.batch_count = 0;
    p.last_beat = -1;
    p.latency_counted = 1'b0;
    if (id_map.exists(int'(lane.id))) begin
      if (patches[id_map[int'(lane.id)]].last_beat < 0 && !patches[id_map[int'(lane.id)]].culled)
        fail($sformatf("bench reused ID %h while it is in flight", lane.id));
    end
    id_map[int'(lane.id)] = patches.size();
    patches.push_back(p);
    patch_count++;
    if (p.culled) cull_count++;
    return patches.size() - 1;
  endfunction

  function automatic void intake(transfer_t t, int at_edge);
    int p0;
    int p1;
    p0 = add_patch(t.lane0, 0, at_edge);
    p1 = t.valid[1] ? add_patch(t.lane1, 1, at_edge) : -1;
    transfer_first_patch.push_back(p0);
    transfer_latency.push_back(int'(t.latency));
    last_intake_edge = at_edge;
    form_batches(p0, p1);
  endfunction

  // the patches from first_patch on form their first batch after a threshold change
  function automatic void rethreshold(int first_patch, int threshold);
    int transfer;
    int lane0;
    int base;
    if (first_patch >= patches.size()) return;
    transfer = patches[first_patch].transfer;
    lane0 = transfer_first_patch[transfer];
    if (first_patch == lane0) begin
      base = patches[lane0].batch_base;
    end else if (patches[lane0].culled) begin
      base = patches[lane0].batch_base;
    end else if (patches[lane0].split_log2 != 0) begin
      base = patches[lane0].first_batch + patches[lane0].batch_count;
    end else begin
      fail("bench: lane 1 shares its batch with lane 0, so it cannot change its split alone");
      return;
    end
    for (int b = base; b < batches.size(); b++) begin
      if (batches[b].first_beat >= 0 || batches[b].token_edge >= 0)
        fail($sformatf("bench: batch %0d was seen before the threshold change reached it", b));
    end
    while (batches.size() > base) void'(batches.pop_back());
    for (int p = first_patch; p < patches.size(); p++) begin
      patches[p].threshold = threshold;
      patches[p].split_log2 = patches[p].culled ? 0 : split_level(patches[p].cost, threshold);
    end
    if (first_patch != lane0) begin
      if (!patches[first_patch].culled) begin
        if (patches[first_patch].split_log2 == 0) add_unsplit(first_patch, -1);
        else add_split(first_patch);
      end
      transfer++;
    end
    for (int t = transfer; t < transfer_first_patch.size(); t++) begin
      int q0;
      int q1;
      q0 = transfer_first_patch[t];
      q1 = (q0 + 1 < patches.size() && patches[q0 + 1].transfer == t) ? q0 + 1 : -1;
      form_batches(q0, q1);
    end
  endfunction

  function automatic logic [143:0] unsplit_descriptor(int p);
    return descriptor_beat(1'b0, 1'b1, 1'b1, 1'b0, 0, 0, patches[p].cost, patches[p].lane, patch_slot(p),
                           patches[p].processed);
  endfunction

  function automatic logic [143:0] expected_beat(int b, int n);
    batch_record_t r;
    int j;
    int count;
    int s;
    r = batches[b];
    if (!r.split) begin
      if (r.items == 1) begin
        if (n == 0) return unsplit_descriptor(r.patch0);
        return constants_beat(1'b1, patches[r.patch0].lane.constants);
      end
      case (n)
        0: return unsplit_descriptor(r.patch0);
        1: return unsplit_descriptor(r.patch1);
        2: return constants_beat(1'b0, patches[r.patch0].lane.constants);
        default: return constants_beat(1'b1, patches[r.patch1].lane.constants);
      endcase
    end
    if (n >= r.items) return constants_beat(1'b1, patches[r.patch0].lane.constants);
    s = patches[r.patch0].split_log2;
    count = 1 << s;
    j = r.first_index + n;
    return descriptor_beat(n != 0, j == 0, j == count - 1, 1'b1, j, s, patches[r.patch0].cost >> s,
                           patches[r.patch0].lane, patch_slot(r.patch0), patches[r.patch0].processed);
  endfunction

  function automatic logic [31:0] expected_token(int b, int cluster);
    batch_record_t r;
    int count;
    r = batches[b];
    if (!r.split) return order_token(1'b0, 1'b1, 1'b1, r.items, cluster, patches[r.patch0].lane.id);
    count = 1 << patches[r.patch0].split_log2;
    return order_token(1'b1, r.first_index + r.items == count, r.first_index == 0, r.items, cluster,
                       patches[r.patch0].lane.id);
  endfunction

  function automatic bit all_delivered();
    if (send_queue.size() != 0 || send_active) return 1'b0;
    if (token_pointer != batches.size()) return 1'b0;
    for (int b = 0; b < batches.size(); b++) begin
      if (batches[b].last_beat < 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit returns_flushed();
    for (int k = 0; k < cluster_count; k++) begin
      if (!credit_hold[k] && credit_due[k].size() != 0) return 1'b0;
      if (!done_hold[k] && done_due[k].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // cluster models

  function automatic void patch_finished(int p, int now);
    int latency;
    patches[p].last_beat = now;
    latency = now - patches[p].intake;
    if (transfer_latency[patches[p].transfer] != 0) begin
      if (patches[p].split_log2 == 0) begin
        latency_samples++;
        if (latency > latency_max) latency_max = latency;
        if (latency_check && latency > LATENCY_LIMIT)
          fail($sformatf("latency of patch %0d (lane %0d, id %h) is %0d cycles, limit %0d", p,
                         patches[p].lane_number, patches[p].lane.id, latency, LATENCY_LIMIT));
      end else if (latency > split_latency_max) begin
        split_latency_max = latency;
      end
    end
  endfunction

  function automatic bit identify_batch(int k, logic [143:0] beat, int now);
    int p;
    int j;
    int b;
    logic [15:0] id;
    if (beat[143:142] != 2'b01) begin
      fail($sformatf("cluster %0d: batch starts with beat type %b (%h)", k, beat[143:142], beat));
      return 1'b0;
    end
    id = beat[83:68];
    if (!id_map.exists(int'(id))) begin
      fail($sformatf("cluster %0d: descriptor with unknown ID %h (%h)", k, id, beat));
      return 1'b0;
    end
    p = id_map[int'(id)];
    if (patches[p].culled) begin
      fail($sformatf("cluster %0d: descriptor for culled patch %0d id %h", k, p, id));
      return 1'b0;
    end
    j = beat[136:131];
    if (patches[p].split_log2 == 0) begin
      b = patches[p].first_batch;
      if (batches[b].patch0 != p) begin
        fail($sformatf("cluster %0d: batch %0d starts with lane 1 (id %h)", k, b, id));
        return 1'b0;
      end
    end else begin
      if (j % sub_lanes != 0 || j >= (1 << patches[p].split_log2)) begin
        fail($sformatf("cluster %0d: split batch of id %h starts at sub-patch %0d", k, id, j));
        return 1'b0;
      end
      b = patches[p].first_batch + j / sub_lanes;
    end
    if (batches[b].first_beat >= 0) begin
      fail($sformatf("cluster %0d: batch %0d (id %h) arrives again, first seen at cluster %0d", k, b, id,
                     batches[b].cluster));
      return 1'b0;
    end
    if (b <= last_received[k])
      fail($sformatf("cluster %0d: batch %0d arrives after batch %0d, out of pick order", k, b, last_received[k]));
    if (!slot_known) begin
      slot_base = (int'(beat[63:55]) - p + 512 * 64) % SLOTS;
      slot_known = 1'b1;
    end
    if (batches[b].token_cluster >= 0 && batches[b].token_cluster != k)
      fail($sformatf("batch %0d arrives at cluster %0d, its token names cluster %0d", b, k,
                     batches[b].token_cluster));
    batches[b].cluster = k;
    batches[b].first_beat = now;
    bench_load[k] += batches[b].cost;
    last_received[k] = b;
    receiving[k] = b;
    receive_beat[k] = 0;
    return 1'b1;
  endfunction

  function automatic void receive(int k, logic [143:0] beat, int now);
    logic [143:0] expected;
    int b;
    int n;
    int due;
    occupancy[k]++;
    if (occupancy[k] > INIT_CREDIT)
      fail($sformatf("cluster %0d: beat beyond its credit, %0d beats held", k, occupancy[k]));
    due = now + credit_delay[k] + random_below(credit_jitter[k] + 1);
    if (credit_due[k].size() != 0 && credit_due[k][$] > due) due = credit_due[k][$];
    credit_due[k].push_back(due);
    if (receiving[k] == -2) begin
      if (beat[143:142] == 2'b10 && beat[140]) receiving[k] = -1;
      return;
    end
    if (receiving[k] < 0) begin
      if (!identify_batch(k, beat, now)) begin
        receiving[k] = -2;
        if (beat[143:142] == 2'b10 && beat[140]) receiving[k] = -1;
        return;
      end
    end
    b = receiving[k];
    n = receive_beat[k];
    expected = expected_beat(b, n);
    if (beat !== expected) begin
      fail($sformatf("cluster %0d batch %0d beat %0d:%s (seen/expected)", k, b, n, field_diff(beat, expected)));
      receiving[k] = (beat[143:142] == 2'b10 && beat[140]) ? -1 : -2;
      return;
    end
    if (!batches[b].split) begin
      if (batches[b].items == 1 && n == 1) patch_finished(batches[b].patch0, now);
      if (batches[b].items == 2 && n == 2) patch_finished(batches[b].patch0, now);
      if (batches[b].items == 2 && n == 3) patch_finished(batches[b].patch1, now);
    end else if (n == batches[b].items && batches[b].first_index + batches[b].items == (1 << patches[batches[b].patch0].split_log2)) begin
      patch_finished(batches[b].patch0, now);
    end
    receive_beat[k] = n + 1;
    if (n + 1 == batches[b].beats) begin
      batches[b].last_beat = now;
      batches_received[k]++;
      receiving[k] = -1;
      done_due[k].push_back(now + done_delay[k]);
      done_cost[k].push_back(batches[b].cost);
    end
  endfunction

  // returns driven in cycle now, sampled at edge now+1
  function automatic void cluster_returns(int now);
    logic [7:0] credit;
    logic [7:0] done;
    logic [127:0] cost;
    credit = '0;
    done = '0;
    cost = random_wide();
    for (int k = 0; k < cluster_count; k++) begin
      if (inject_credit_cycle[k] == now) inject_credit[k] = 1'b1;
      credit_sum[k * MAX_CYCLES + now + 1] = credit_sum[k * MAX_CYCLES + now];
      done_sum[k * MAX_CYCLES + now + 1] = done_sum[k * MAX_CYCLES + now];
      if (!models_active) begin
        if (inject_credit[k]) credit[k] = 1'b1;
        if (inject_done[k] > 0) begin
          done[k] = 1'b1;
          cost[16*k +: 16] = 16'(inject_done[k]);
        end
        inject_credit[k] = 1'b0;
        inject_done[k] = 0;
        continue;
      end
      if (credit_release_at[k].size() != 0 && credit_release_at[k][0] <= now) begin
        if (credit_release_at[k][0] < now || credit_due[k].size() == 0) fail($sformatf("bench: scripted credit %0d missed", k));
        void'(credit_release_at[k].pop_front());
        credit_allow[k]++;
      end
      if (done_release_at[k].size() != 0 && done_release_at[k][0] <= now) begin
        if (done_release_at[k][0] < now || done_due[k].size() == 0) fail($sformatf("bench: scripted completion %0d missed", k));
        void'(done_release_at[k].pop_front());
        done_due[k][0] = now;
        done_hold[k] = 1'b0;
        done_once[k] = 1'b1;
      end
      if (inject_credit[k]) begin
        credit[k] = 1'b1;
        inject_credit[k] = 1'b0;
      end else if (credit_due[k].size() != 0 && credit_due[k][0] <= now && (!credit_hold[k] || credit_allow[k] > 0)) begin
        void'(credit_due[k].pop_front());
        if (credit_hold[k]) credit_allow[k]--;
        credit[k] = 1'b1;
        occupancy[k]--;
        credit_sum[k * MAX_CYCLES + now + 1]++;
      end
      if (inject_done[k] > 0) begin
        done[k] = 1'b1;
        cost[16*k +: 16] = 16'(inject_done[k]);
        if (bench_load[k] < inject_done[k]) begin
          done_sum[k * MAX_CYCLES + now + 1] += bench_load[k];
          bench_load[k] = 0;
        end else begin
          done_sum[k * MAX_CYCLES + now + 1] += inject_done[k];
          bench_load[k] -= inject_done[k];
        end
        inject_done[k] = 0;
      end else if (done_due[k].size() != 0 && done_due[k][0] <= now && !done_hold[k]) begin
        void'(done_due[k].pop_front());
        done[k] = 1'b1;
        cost[16*k +: 16] = 16'(done_cost[k][0]);
        if (bench_load[k] < done_cost[k][0]) begin
          done_sum[k * MAX_CYCLES + now + 1] += bench_load[k];
          bench_load[k] = 0;
        end else begin
          done_sum[k * MAX_CYCLES + now + 1] += done_cost[k][0];
          bench_load[k] -= done_cost[k][0];
        end
        void'(done_cost[k].pop_front());
        if (done_once[k]) begin
          done_once[k] = 1'b0;
          done_hold[k] = 1'b1;
        end
      end
    end
    cl_credit = credit;
    cl_done_valid = done;
    cl_done_cost = cost;
  endfunction

  // reassembly model

  function automatic void receive_token(logic [31:0] token, int at_edge);
    logic [31:0] expected;
    int b;
    int k;
    if (token_pointer >= batches.size()) begin
      fail($sformatf("token %h with no batch outstanding", token));
      return;
    end
    b = token_pointer;
    k = token[18:16];
    expected = expected_token(b, k);
    if (token !== expected) begin
      fail($sformatf("token %0d is %h, expected %h (split %0d items %0d id %h)", b, token, expected,
                     batches[b].split, batches[b].items, patches[batches[b].patch0].lane.id));
    end
    if (batches[b].cluster >= 0 && batches[b].cluster != k)
      fail($sformatf("token %0d names cluster %0d, its batch went to cluster %0d", b, k, batches[b].cluster));
    batches[b].token_cluster = k;
    batches[b].token_edge = at_edge;
    token_pointer++;
    tokens_received++;
  endfunction

  // pick checker, with bounds where the pick edge is not known

  function automatic int credits_by(int k, int at_edge);
    if (at_edge < epoch_edge) at_edge = epoch_edge;
    return credit_sum[k * MAX_CYCLES + at_edge] - credit_sum[k * MAX_CYCLES + epoch_edge];
  endfunction

  function automatic longint done_by(int k, int at_edge);
    if (at_edge < epoch_edge) at_edge = epoch_edge;
    return done_sum[k * MAX_CYCLES + at_edge] - done_sum[k * MAX_CYCLES + epoch_edge];
  endfunction

  function automatic int enable_at(int when);
    int value;
    value = enable_value[0];
    for (int i = 0; i < enable_cycle.size(); i++) begin
      if (enable_cycle[i] <= when) value = enable_value[i];
    end
    return value;
  endfunction

  function automatic int tokens_out_by(int b, int at_edge);
    int low;
    int high;
    low = 0;
    high = b;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (batches[middle].token_edge >= 0 && batches[middle].token_edge <= at_edge) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  function automatic void check_pick(int b);
    int e;
    int f;
    int c;
    int beats;
    int all_enable;
    int any_enable;
    bit certain [8];
    bit possible [8];
    bit busy [8];
    longint low [8];
    longint high [8];
    longint key_low [8];
    longint key_high [8];
    int weight [8];
    bit weights_steady;
    logic [7:0] weight_all;
    logic [7:0] weight_any;
    bit exact;
    int pick_low;
    int pick_high;
    e = batches[b].intake;
    f = batches[b].first_beat;
    c = batches[b].cluster;
    beats = batches[b].beats;

    // pick edge bounds: one pick a cycle in batch order, no earlier than the pipeline allows, and at least
    // PICK_TO_BEAT edges ahead of the first beat
    pick_low = e + INTAKE_TO_PICK;
    if (b > 0 && batches[b - 1].pick_low + 1 > pick_low) pick_low = batches[b - 1].pick_low + 1;
    pick_high = f - PICK_TO_BEAT;
    batches[b].pick_low = pick_low;
    if (pick_low > pick_high)
      fail($sformatf("batch %0d (intake edge %0d): first beat at edge %0d, but its pick cannot come before edge %0d",
                     b, e, f, pick_low));
    all_enable = 8'hFF;
    any_enable = 8'h00;
    for (int i = 0; i < enable_cycle.size(); i++) begin
      if (enable_cycle[i] > e && enable_cycle[i] <= f) begin
        all_enable &= enable_value[i];
        any_enable |= enable_value[i];
      end
    end
    all_enable &= enable_at(e);
    any_enable |= enable_at(e);
    weights_in_window(pick_low, pick_high, weight, weights_steady, weight_all, weight_any);
    exact = weights_steady;
    for (int k = 0; k < cluster_count; k++) begin
      longint load;
      int credit_low;
      int credit_high;
      bit staging_free;
      load = longint'(charged_cost[k]) - done_by(k, e - 2);
      if (load < 0) load = 0;
      high[k] = load;
      low[k] = load - (done_by(k, f - 3) - done_by(k, e - 2));
      if (low[k] < 0) low[k] = 0;
      credit_low = INIT_CREDIT - charged_beats[k] + credits_by(k, e - 1);
      credit_high = INIT_CREDIT - charged_beats[k] + credits_by(k, f - 3);
      // a pick holds its cluster's staging register for the next words - 1 picks
      staging_free = 1'b1;
      busy[k] = 1'b0;
      if (last_assigned[k] >= 0) begin
        batch_record_t last;
        last = batches[last_assigned[k]];
        staging_free = (last.last_beat >= 0 && last.last_beat <= e) ||
                       pick_low >= last.first_beat - PICK_TO_BEAT + last.words;
        busy[k] = pick_high < last.pick_low + last.words;
      end
      possible[k] = any_enable[k] && weight_any[k] && credit_high >= beats && !busy[k];
      certain[k] = all_enable[k] && weight_all[k] && credit_low >= beats && staging_free &&
                   (b - tokens_out_by(b, e + 1)) <= ORDER_DEPTH - 8;
      if (possible[k] && !certain[k]) exact = 1'b0;
      if (certain[k] && low[k] != high[k]) exact = 1'b0;
      key_low[k] = longint'(weight[k]) * (low[k] + batches[b].cost);
      key_high[k] = longint'(weight[k]) * (high[k] + batches[b].cost);
    end
    if (!possible[c]) begin
      fail($sformatf("batch %0d (intake edge %0d) picked cluster %0d, which was not eligible (enable %h..%h, nonzero weight %h..%h, credit %0d..%0d, beats %0d, staging busy %0d)",
                     b, e, c, all_enable, any_enable, weight_all, weight_any,
                     INIT_CREDIT - charged_beats[c] + credits_by(c, e - 1),
                     INIT_CREDIT - charged_beats[c] + credits_by(c, f - 3), beats, busy[c]));
    end
    for (int k = 0; k < cluster_count; k++) begin
      if (weights_steady && k != c && certain[k] &&
          (key_high[k] < key_low[c] || (key_high[k] == key_low[c] && k < c))) begin
        fail($sformatf("batch %0d (cost %0d) picked cluster %0d with load %0d..%0d at weight %0d, cluster %0d was eligible with load %0d..%0d at weight %0d",
                       b, batches[b].cost, c, low[c], high[c], weight[c], k, low[k], high[k], weight[k]));
        break;
      end
    end
    if (exact) picks_exact++;
    else if (require_exact_picks)
      fail($sformatf("bench: pick of batch %0d could not be checked exactly", b));
    picks_checked++;
    charged_cost[c] += batches[b].cost;
    charged_beats[c] += beats;
    last_assigned[c] = b;
  endfunction

  function automatic void advance_floor();
    while (delivered_floor < batches.size() && delivered_floor < pick_pointer &&
           batches[delivered_floor].last_beat >= 0 && batches[delivered_floor].last_beat < cycle - 40 &&
           batches[delivered_floor].token_edge >= 0 && batches[delivered_floor].token_edge < cycle - 40)
      delivered_floor++;
  endfunction

  function automatic void run_pick_checker();
    while (pick_pointer < batches.size() && batches[pick_pointer].first_beat >= 0 &&
           batches[pick_pointer].token_edge >= 0) begin
      check_pick(pick_pointer);
      pick_pointer++;
    end
  endfunction

  // intake sender

  function automatic void drive_lane(int l, lane_t lane);
    in_id[16*l +: 16] = lane.id;
    in_domain[2*l +: 2] = lane.domain;
    in_partition[2*l +: 2] = lane.partition;
    in_factor[96*l +: 96] = lane.factors;
    in_const[128*l +: 128] = lane.constants;
  endfunction

  function automatic lane_t garbage_lane();
    lane_t lane;
    lane = {random_wide(), random_wide()};
    return lane;
  endfunction

  function automatic void sender(int now);
    transfer_t head;
    bit offered;
    offered = 1'b0;
    if (!sender_hold && send_queue.size() != 0) begin
      head = send_queue[0];
      if (!send_active) begin
        send_active = 1'b1;
        send_gap = head.gap;
        send_bad = head.bad_cycles;
      end
      if (send_gap > 0) begin
        send_gap--;
      end else begin
        offered = 1'b1;
        in_valid = head.valid;
        drive_lane(0, head.lane0);
        drive_lane(1, head.valid[1] ? head.lane1 : garbage_lane());
        if (head.valid == 2'b10) begin
          send_bad--;
          if (send_bad <= 0) begin
            void'(send_queue.pop_front());
            send_active = 1'b0;
          end
        end else if (in_ready) begin
          void'(send_queue.pop_front());
          send_active = 1'b0;
          if (in_core_reset && now + 1 > core_n && (core_m < 0 || now + 1 <= core_m + 2)) begin
            // from edge n + 1 through edge m + 2 the port must refuse every transfer
            fail($sformatf("transfer taken at edge %0d during the core reset (first sampled low at edge %0d%s)", now + 1,
                           core_n, core_m < 0 ? "" : $sformatf(", high at edge %0d", core_m)));
          end else if (probing || (in_core_reset && (core_m < 0 || now + 1 <= core_m + 2))) begin
            // taken at edge n, the edge that first samples the reset, and lost with the traffic in flight
          end else begin
            if (first_accept_after_reset < 0) first_accept_after_reset = now + 1;
            accepted_patches += head.valid[1] ? 2 : 1;
            intake(head, now + 1);
          end
        end
      end
    end
    if (!offered) begin
      in_valid = 2'b00;
      drive_lane(0, garbage_lane());
      drive_lane(1, garbage_lane());
    end
  endfunction

  // axi4-lite master and slave model

  function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] result;
    result = old;
    for (int i = 0; i < 4; i++) begin
      if (strb[i]) result[8*i +: 8] = data[8*i +: 8];
    end
    return result;
  endfunction

  function automatic bit register_known(logic [11:0] addr, output logic [31:0] value);
    value = '0;
    case (addr)
      REG_ID: value = ID_VALUE;
      REG_CLUSTER_ENABLE: value = {24'd0, reg_enable};
      REG_SPLIT_THRESHOLD: value = {16'd0, reg_threshold};
      REG_WEIGHT: value = weight_read_value();
      default: begin
        if (addr >= 12'h004 && addr <= 12'h05C) return 1'b0;
        value = '0;
      end
    endcase
    return 1'b1;
  endfunction

  function automatic void config_in_force(int at_edge);
    enable_cycle.push_back(at_edge);
    enable_value.push_back(int'(reg_enable));
    current_threshold = int'(reg_threshold);
  endfunction

  // STATUS as read at edge a, where the bench knows the state for certain: busy with a batch in the block
  // from 8 cycles before the read to after it, idle after 16 quiet cycles
  function automatic void check_status(logic [31:0] value, int a);
    bit busy;
    bit idle;
    if (value[31:2] != 0) fail($sformatf("STATUS %h has bits above 1 set", value));
    if (in_core_reset) begin
      if (a >= core_n + 4 && (core_m < 0 || a <= core_m) && value != 32'h1)
        fail($sformatf("STATUS %h while the core is in reset, 1 expected", value));
      return;
    end
    if (a < epoch_edge + 4) return;
    if (value[0]) fail($sformatf("STATUS %h reads the core in reset outside the reset", value));
    busy = 1'b0;
    idle = last_intake_edge <= a - 16;
    for (int b = delivered_floor; b < batches.size(); b++) begin
      if (batches[b].last_beat < 0 || batches[b].last_beat > a - 16 || batches[b].token_edge < 0 ||
          batches[b].token_edge > a - 16) idle = 1'b0;
      if (batches[b].intake <= a - 8 && (batches[b].last_beat < 0 || batches[b].last_beat >= a + 1 ||
          batches[b].token_edge < 0 || batches[b].token_edge >= a + 1)) busy = 1'b1;
    end
    if (busy && value[1]) fail($sformatf("STATUS reads idle at edge %0d with work in the block", a));
    if (idle && !value[1]) fail($sformatf("STATUS reads busy at edge %0d with the block idle for 16 cycles", a));
    if (busy || idle) status_checks++;
  endfunction

  function automatic bit core_reset_in_effect(int at_edge);
    return in_core_reset && at_edge >= core_n + 2 && (core_m < 0 || at_edge <= core_m + 1);
  endfunction

  function automatic void complete_request(int tag, int state, logic [31:0] data, int at_edge);
    request_state[tag] = state;
    request_data[tag] = data;
    request_edge[tag] = at_edge;
  endfunction

  function automatic void axi_cycle(int now);
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    bit expect_zero;
    logic [31:0] committed;

    // reset as sampled at this edge
    aw_handshake = 1'b0;
    w_handshake = 1'b0;
    b_handshake = 1'b0;
    ar_handshake = 1'b0;
    r_handshake = 1'b0;
    if (!previous_aresetn) begin
      if (!slave_in_reset) begin
        slave_in_reset = 1'b1;
        axi_reset_low_edge = now;
      end
      model_aw = 1'b0;
      model_w = 1'b0;
      model_b = 1'b0;
      model_r = 1'b0;
      if (core_reset_in_effect(now)) begin
        reg_enable = ENABLE_RESET[7:0];
        reg_threshold = THRESHOLD_RESET[15:0];
        reg_weight = WEIGHT_RESET;
        weight_in_force(now);
        config_in_force(now);
      end
    end else begin
      if (slave_in_reset) begin
        slave_in_reset = 1'b0;
        axi_reset_high_edge = now;
      end
      aw_handshake = previous_awvalid && previous_awready;
      w_handshake = previous_wvalid && previous_wready;
      b_handshake = previous_bvalid && previous_bready;
      ar_handshake = previous_arvalid && previous_arready;
      r_handshake = previous_rvalid && previous_rready;
    end

    // slave model
    if (ar_handshake) begin
      model_r = 1'b1;
      model_r_known = register_known(previous_araddr, model_r_data);
      model_r_seen = 1'b0;
      model_r_status = previous_araddr == REG_STATUS;
      model_r_edge = now;
      if (read_busy) request_edge[read_current.tag] = now;
    end
    if (r_handshake) begin
      model_r = 1'b0;
      if (model_r_status) check_status(previous_rdata, model_r_edge);
      if (read_busy) begin
        if (read_current.check && ((previous_rdata ^ read_current.expected) & read_current.mask) != 0)
          fail($sformatf("AXI read of %h returned %h, expected %h (mask %h)", read_current.addr, previous_rdata,
                         read_current.expected, read_current.mask));
        complete_request(read_current.tag, 1, previous_rdata, request_edge[read_current.tag]);
        read_busy = 1'b0;
      end
    end
    if (b_handshake) begin
      model_b = 1'b0;
      model_aw = 1'b0;
      model_w = 1'b0;
      if (write_busy) begin
        complete_request(write_current.tag, 1, '0, request_edge[write_current.tag]);
        write_busy = 1'b0;
      end
    end
    if (aw_handshake) begin
      model_aw = 1'b1;
      model_aw_addr = previous_awaddr;
    end
    if (w_handshake) begin
      model_w = 1'b1;
      model_w_data = previous_wdata;
      model_w_strb = previous_wstrb;
    end
    if (model_aw && model_w && !model_b) begin
      model_b = 1'b1;
      commits++;
      expected_bresp = RESP_OKAY;
      if (write_busy) request_edge[write_current.tag] = now;
      if (model_aw_addr == REG_CLUSTER_ENABLE) begin
        committed = merge_bytes({24'd0, reg_enable}, model_w_data, model_w_strb);
        reg_enable = committed[7:0];
        config_in_force(now);
      end else if (model_aw_addr == REG_SPLIT_THRESHOLD) begin
        committed = merge_bytes({16'd0, reg_threshold}, model_w_data, model_w_strb);
        reg_threshold = committed[15:0];
        config_in_force(now);
      end else if (model_aw_addr == REG_WEIGHT) begin
        commit_weight(model_w_data, model_w_strb, now);
      end
      if (sender_release_on_commit) begin
        sender_release_on_commit = 1'b0;
        sender_hold = 1'b0;
      end
    end

    // slave outputs in this axi cycle
    expect_zero = 1'b0;
    if (slave_in_reset) begin
      expect_zero = 1'b1;
    end else if (now == axi_reset_high_edge) begin
      expect_zero = 1'b1;
    end
    if (axi_judge) begin
      if (expect_zero) begin
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} != 5'b0)
          fail($sformatf("AXI4-Lite in reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d, all low expected",
                         s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end else begin
        if (s_axil_awready !== !model_aw) fail($sformatf("AWREADY %0d, expected %0d", s_axil_awready, !model_aw));
        if (s_axil_wready !== !model_w) fail($sformatf("WREADY %0d, expected %0d", s_axil_wready, !model_w));
        if (s_axil_bvalid !== model_b) fail($sformatf("BVALID %0d, expected %0d", s_axil_bvalid, model_b));
        if (s_axil_arready !== !model_r) fail($sformatf("ARREADY %0d, expected %0d", s_axil_arready, !model_r));
        if (s_axil_rvalid !== model_r) fail($sformatf("RVALID %0d, expected %0d", s_axil_rvalid, model_r));
        if (model_b && s_axil_bresp !== expected_bresp)
          fail($sformatf("BRESP %b, %b expected", s_axil_bresp, expected_bresp));
        if (model_r && s_axil_rresp !== 2'b00) fail($sformatf("RRESP %b, OKAY expected", s_axil_rresp));
        if (model_r && model_r_known && s_axil_rdata !== model_r_data)
          fail($sformatf("RDATA %h, expected %h", s_axil_rdata, model_r_data));
        if (model_r && model_r_seen && s_axil_rdata !== model_r_first)
          fail($sformatf("RDATA changed from %h to %h while RVALID was held", model_r_first, s_axil_rdata));
        if (model_r && !model_r_seen) begin
          model_r_seen = 1'b1;
          model_r_first = s_axil_rdata;
        end
      end
    end

    // master
    if (!axi_reset_driven || now < master_start) begin
      if (write_busy) complete_request(write_current.tag, 2, '0, -1);
      if (read_busy) complete_request(read_current.tag, 2, '0, -1);
      write_busy = 1'b0;
      read_busy = 1'b0;
    end else begin
      if (!write_busy && write_queue.size() != 0) begin
        write_current = write_queue.pop_front();
        write_busy = 1'b1;
        aw_sent = 1'b0;
        w_sent = 1'b0;
        write_wait = write_current.gap;
        bready_wait = write_current.response_delay;
      end else if (write_busy) begin
        if (aw_handshake) aw_sent = 1'b1;
        if (w_handshake) w_sent = 1'b1;
        if ((write_current.mode == 1 && aw_sent && !w_sent) || (write_current.mode == 2 && w_sent && !aw_sent)) begin
          if (write_wait > 0 && !aw_handshake && !w_handshake) write_wait--;
        end
        if (aw_sent && w_sent && bready_wait > 0 && !aw_handshake && !w_handshake) bready_wait--;
      end
      if (!read_busy && read_queue.size() != 0) begin
        read_current = read_queue.pop_front();
        read_busy = 1'b1;
        ar_sent = 1'b0;
        rready_wait = read_current.response_delay;
      end else if (read_busy) begin
        if (ar_handshake) ar_sent = 1'b1;
        else if (ar_sent && rready_wait > 0) rready_wait--;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = 12'(random_word());
    s_axil_wdata = random_word();
    s_axil_wstrb = 4'(random_word());
    s_axil_araddr = 12'(random_word());
    s_axil_awprot = 3'(random_word());
    s_axil_arprot = 3'(random_word());
    if (write_busy) begin
      if (!aw_sent && (write_current.mode != 2 || (w_sent && write_wait == 0))) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = write_current.addr;
      end
      if (!w_sent && (write_current.mode != 1 || (aw_sent && write_wait == 0))) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = write_current.data;
        s_axil_wstrb = write_current.strb;
      end
      s_axil_bready = aw_sent && w_sent && bready_wait == 0;
    end
    if (read_busy) begin
      if (!ar_sent) begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = read_current.addr;
      end
      s_axil_rready = ar_sent && rready_wait == 0;
    end
    s_axil_aresetn = axi_reset_driven;

    previous_awvalid = s_axil_awvalid;
    previous_awready = s_axil_awready;
    previous_wvalid = s_axil_wvalid;
    previous_wready = s_axil_wready;
    previous_bvalid = s_axil_bvalid;
    previous_bready = s_axil_bready;
    previous_arvalid = s_axil_arvalid;
    previous_arready = s_axil_arready;
    previous_rvalid = s_axil_rvalid;
    previous_rready = s_axil_rready;
    previous_aresetn = s_axil_aresetn;
    previous_awaddr = s_axil_awaddr;
    previous_araddr = s_axil_araddr;
    previous_wdata = s_axil_wdata;
    previous_wstrb = s_axil_wstrb;
    previous_rdata = s_axil_rdata;
  endfunction

  // the engine runs once a cycle, at the falling edge, and drives every input for the next edge

  task automatic engine();
    int now;
    logic [40:0] axi_outputs;
    if (finished) return;
    now = cycle;
    if (now >= MAX_CYCLES - 2) begin
      fail("watchdog: run exceeded its cycle limit");
      finish_run();
      return;
    end

    // core reset as driven and sampled
    if (core_reset_request != core_reset_driven) begin
      core_reset_driven = core_reset_request;
      if (!core_reset_driven) begin
        in_core_reset = 1'b1;
        core_n = now + 1;
        core_m = -1;
        core_resets++;
        models_active = 1'b0;
        scoreboard_reset();
      end else begin
        core_m = now + 1;
      end
    end
    rst_n = core_reset_driven;
    if (in_core_reset && core_m >= 0 && now == core_m + 2) begin
      in_core_reset = 1'b0;
      models_active = 1'b1;
      epoch_edge = now;
      first_accept_after_reset = -1;
      for (int k = 0; k < cluster_count; k++) begin
        last_assigned[k] = -1;
        charged_cost[k] = 0;
        charged_beats[k] = 0;
      end
      if (in_ready !== 1'b1) fail($sformatf("in_ready is %b in the cycle after edge m+2 (m = %0d)", in_ready, core_m));
    end
    if (in_core_reset && now >= core_n && (core_m < 0 || now <= core_m + 1)) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready is %b after edge %0d, the core reset first sampled low at edge %0d", in_ready, now, core_n));
    end
    if (in_core_reset && now >= core_n + 2 && (core_m < 0 || now <= core_m + 1)) begin
      if (cl_valid !== 8'h00) fail($sformatf("cl_valid is %b while the core is in reset", cl_valid));
      if (ord_valid !== 2'b00) fail($sformatf("ord_valid is %b while the core is in reset", ord_valid));
    end

    // clusters
    if (models_active) begin
      for (int k = 0; k < cluster_count; k++) begin
        if (cl_valid[k] === 1'b1) receive(k, cl_data[144*k +: 144], now);
        else if (cl_valid[k] !== 1'b0) fail($sformatf("cl_valid[%0d] is %b", k, cl_valid[k]));
      end
    end
    cluster_returns(now);

    // reassembly
    if (models_active) begin
      if (ord_valid === 2'b10) fail("ord_valid lane 1 without lane 0");
      if ($isunknown(ord_valid)) fail($sformatf("ord_valid is %b", ord_valid));
    end
    ord_ready = order_ready_percent >= 100 ? 1'b1 : order_ready_percent <= 0 ? 1'b0 : chance(order_ready_percent);
    if (order_ready_period > 0) ord_ready = now % order_ready_period == 0;
    if (models_active && ord_ready && ord_valid[0] === 1'b1) begin
      receive_token(ord_token[31:0], now + 1);
      if (ord_valid[1] === 1'b1) receive_token(ord_token[63:32], now + 1);
    end
    if (models_active) begin
      run_pick_checker();
      advance_floor();
    end

    // axi4-lite on the cycles that begin on a chip axi edge
    axi_outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                   s_axil_rresp, s_axil_rdata};
    if (now % 2 == 0) begin
      if (axi_reset_request != axi_reset_driven) begin
        axi_reset_driven = axi_reset_request;
        if (axi_reset_driven) master_start = now + 2;
      end
      axi_cycle(now);
      axi_snapshot = axi_outputs;
    end else if (axi_judge && axi_outputs !== axi_snapshot) begin
      fail($sformatf("AXI4-Lite outputs changed at clk edge %0d, where the AXI4-Lite clock does not rise (%h to %h)",
                     now, axi_snapshot, axi_outputs));
    end
    axi_phase = now % 2 == 0;

    // intake
    if (!in_core_reset && $isunknown(in_ready)) fail($sformatf("in_ready is %b", in_ready));
    if (require_ready && in_ready !== 1'b1) begin
      ready_low_cycles++;
      if (ready_low_cycles <= 3) fail("in_ready low in the sustained-rate window");
    end
    if (expect_idle) begin
      if (in_ready !== 1'b1) fail("in_ready low while the block is idle");
      if (cl_valid !== 8'h00) fail($sformatf("cl_valid %b while the block is idle", cl_valid));
      if (ord_valid !== 2'b00) fail($sformatf("ord_valid %b while the block is idle", ord_valid));
    end
    sender(now);
    -> tick;
  endtask

  // sequencing helpers

  task automatic step(int n = 1);
    repeat (n) @(tick);
  endtask

  task automatic wait_sent(int timeout = 20000);
    int start;
    start = cycle;
    while (send_queue.size() != 0 || send_active) begin
      if (cycle - start > timeout) begin
        fail($sformatf("intake made no progress for %0d cycles, %0d transfers waiting", timeout, send_queue.size()));
        return;
      end
      step();
    end
  endtask

  task automatic wait_delivered(int timeout = 20000);
    int start;
    start = cycle;
    while (!all_delivered()) begin
      if (cycle - start > timeout) begin
        report_outstanding();
        fail($sformatf("work not delivered after %0d cycles", timeout));
        return;
      end
      step();
    end
  endtask

  task automatic drain(int timeout = 20000);
    int start;
    wait_delivered(timeout);
    start = cycle;
    while (!returns_flushed()) begin
      if (cycle - start > timeout) begin
        fail("cluster returns not flushed");
        return;
      end
      step();
    end
    step(8);
    expect_idle = 1'b1;
    step(8);
    expect_idle = 1'b0;
    if (pick_pointer != batches.size())
      fail($sformatf("pick checker stopped at batch %0d of %0d", pick_pointer, batches.size()));
  endtask

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    $display("outstanding: %0d transfers to send, tokens %0d of %0d", send_queue.size(), token_pointer, batches.size());
    for (int b = 0; b < batches.size() && shown < 6; b++) begin
      if (batches[b].last_beat < 0) begin
        $display("  batch %0d: id %h split %0d first %0d items %0d intake %0d, first beat %0d at cluster %0d",
                 b, patches[batches[b].patch0].lane.id, batches[b].split, batches[b].first_index,
                 batches[b].items, batches[b].intake, batches[b].first_beat, batches[b].cluster);
        shown++;
      end
    end
  endfunction

  function automatic int issue(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int mode,
                               int gap, int response_delay, bit check, logic [31:0] expected,
                               logic [31:0] mask);
    axi_request_t r;
    r.write = write;
    r.addr = addr;
    r.data = data;
    r.strb = strb;
    r.mode = mode;
    r.gap = gap;
    r.response_delay = response_delay;
    r.check = check;
    r.expected = expected;
    r.mask = mask;
    r.tag = next_tag++;
    request_state[r.tag] = 0;
    if (write) write_queue.push_back(r);
    else read_queue.push_back(r);
    return r.tag;
  endfunction

  task automatic wait_request(int tag, int timeout = 400);
    int start;
    start = cycle;
    while (request_state[tag] == 0) begin
      if (cycle - start > timeout) begin
        fail($sformatf("AXI4-Lite request %0d did not complete", tag));
        return;
      end
      step();
    end
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int mode = 0,
                           int gap = 0, int response_delay = 0);
    int tag;
    tag = issue(1'b1, addr, data, strb, mode, gap, response_delay, 1'b0, '0, '0);
    wait_request(tag);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input int response_delay = 0);
    int tag;
    tag = issue(1'b0, addr, '0, '0, 0, 0, response_delay, 1'b0, '0, '0);
    wait_request(tag);
    data = request_data[tag];
  endtask

  task automatic axi_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    int tag;
    tag = issue(1'b0, addr, '0, '0, 0, 0, 0, 1'b1, expected, mask);
    wait_request(tag);
  endtask

  // registers at a quiet point
  task automatic check_registers(bit idle = 1'b1);
    int tag;
    if (idle) void'(issue(1'b0, REG_STATUS, '0, '0, 0, 0, 0, 1'b1, 32'h2, 32'hFFFF_FFFF));
    void'(issue(1'b0, REG_PATCH_COUNT, '0, '0, 0, 0, 0, 1'b1, 32'(patch_count), 32'hFFFF_FFFF));
    void'(issue(1'b0, REG_BATCH_COUNT, '0, '0, 0, 0, 0, 1'b1, 32'(batches.size()), 32'hFFFF_FFFF));
    tag = issue(1'b0, REG_CULL_COUNT, '0, '0, 0, 0, 0, 1'b1, 32'(cull_count), 32'hFFFF_FFFF);
    for (int k = 0; k < cluster_count; k++) begin
      void'(issue(1'b0, REG_LOAD + 12'(4 * k), '0, '0, 0, 0, 0, 1'b1, 32'(bench_load[k]), 32'hFFFF_FFFF));
      tag = issue(1'b0, REG_CREDIT + 12'(4 * k), '0, '0, 0, 0, 0, 1'b1, 32'(INIT_CREDIT - occupancy[k]), 32'hFFFF_FFFF);
    end
    wait_request(tag, 2000);
  endtask

  function automatic void set_returns(int credit, int jitter, int done);
    for (int k = 0; k < cluster_count; k++) begin
      credit_delay[k] = credit;
      credit_jitter[k] = jitter;
      done_delay[k] = done;
    end
  endfunction

  function automatic void hold_done(logic [7:0] mask);
    for (int k = 0; k < cluster_count; k++) done_hold[k] = mask[k];
  endfunction

  function automatic void hold_credit(logic [7:0] mask);
    for (int k = 0; k < cluster_count; k++) credit_hold[k] = mask[k];
  endfunction

  // completions of the clusters in mask are returned now
  task automatic release_done(logic [7:0] mask);
    bit waiting;
    bit held [8];
    for (int k = 0; k < cluster_count; k++) held[k] = done_hold[k];
    for (int k = 0; k < cluster_count; k++) if (mask[k]) done_hold[k] = 1'b0;
    do begin
      step();
      waiting = 1'b0;
      for (int k = 0; k < cluster_count; k++) if (mask[k] && done_due[k].size() != 0) waiting = 1'b1;
    end while (waiting);
    for (int k = 0; k < cluster_count; k++) done_hold[k] = held[k];
    step(3);
  endtask

  // stimulus

  function automatic lane_t make_lane(logic [1:0] domain, logic [1:0] partition, logic [95:0] factors);
    lane_t lane;
    lane.id = new_id();
    lane.domain = domain;
    lane.partition = partition;
    lane.factors = factors;
    lane.constants = random_wide();
    return lane;
  endfunction

  function automatic logic [15:0] small_factor();
    return {1'b0, 5'(15 + random_below(4)), 10'(random_word())};
  endfunction

  function automatic logic [15:0] special_factor();
    case (random_below(16))
      0: return 16'h0000;
      1: return 16'h8000;
      2: return 16'h7C00;
      3: return 16'hFC00;
      4: return 16'h7E00;
      5: return 16'hBC00;
      6: return 16'h0001;
      7: return 16'h7BFF;
      8: return 16'h5400;
      9: return 16'h3BFF;
      10: return 16'h5000 + 16'(random_below(1024));
      11: return 16'(random_word());
      default: return {1'b0, 5'(12 + random_below(11)), 10'(random_word())};
    endcase
  endfunction

  function automatic lane_t unsplit_lane();
    logic [95:0] factors;
    for (int f = 0; f < 6; f++) factors[16*f +: 16] = small_factor();
    return make_lane(2'(random_below(3)), 2'(random_word()), factors);
  endfunction

  function automatic lane_t random_lane(int special_percent);
    logic [95:0] factors;
    logic [1:0] domain;
    for (int f = 0; f < 6; f++) begin
      if (chance(special_percent)) factors[16*f +: 16] = special_factor();
      else if (chance(50)) factors[16*f +: 16] = small_factor();
      else factors[16*f +: 16] = {1'b0, 5'(15 + random_below(7)), 10'(random_word())};
    end
    domain = chance(3) ? 2'd3 : 2'(random_below(3));
    return make_lane(domain, 2'(random_word()), factors);
  endfunction

  // an integer-partitioned quad of the given cost (9 to 4,356)
  function automatic lane_t lane_of_cost(int cost);
    int product;
    int inner0;
    int inner1;
    int rest;
    int outer [4];
    logic [95:0] factors;
    product = cost - 4;
    if (product <= 68) begin
      inner0 = 1;
      inner1 = 1;
    end else begin
      inner0 = 64;
      inner1 = (product - 4) / 64;
      if (inner1 > 64) inner1 = 64;
    end
    rest = product - inner0 * inner1;
    for (int f = 0; f < 4; f++) begin
      outer[f] = 1;
      rest--;
    end
    for (int f = 0; f < 4; f++) begin
      int extra;
      extra = rest > 63 ? 63 : rest;
      outer[f] += extra;
      rest -= extra;
    end
    for (int f = 0; f < 4; f++) factors[16*f +: 16] = fp16_integer(outer[f]);
    factors[64 +: 16] = fp16_integer(inner0);
    factors[80 +: 16] = fp16_integer(inner1);
    return make_lane(2'd1, 2'd0, factors);
  endfunction

  // a fractional-even quad with every factor infinite, cost 4,900
  function automatic lane_t costliest_lane();
    return make_lane(2'd1, 2'd3, {6{16'h7C00}});
  endfunction

  function automatic void push_transfer(lane_t lane0, lane_t lane1, logic [1:0] valid, int gap = 0,
                                        bit latency = 1'b0);
    transfer_t t;
    t.lane0 = lane0;
    t.lane1 = lane1;
    t.valid = valid;
    t.gap = gap;
    t.bad_cycles = 0;
    t.latency = latency;
    send_queue.push_back(t);
  endfunction

  function automatic void push_pair(lane_t lane0, lane_t lane1, int gap = 0);
    push_transfer(lane0, lane1, 2'b11, gap);
  endfunction

  function automatic void push_single(lane_t lane0, int gap = 0);
    push_transfer(lane0, garbage_lane(), 2'b01, gap);
  endfunction

  // batches of exactly the given beats (at least 2), unsplit ones and one split in two, at the threshold in force
  function automatic void push_beats(int beats);
    if (beats % 2 == 1) begin
      push_single(lane_of_cost(current_threshold + 1 + random_below(current_threshold)));
      beats -= 3;
    end
    for (; beats >= 4; beats -= 4) push_pair(unsplit_lane(), unsplit_lane());
    if (beats == 2) push_single(unsplit_lane());
  endfunction

  // brings the held credit of cluster k to the given beats, by releasing credit or by batches that it alone
  // takes, and restores the enable in force
  task automatic set_held_credit(int k, int target);
    int credit;
    int enable;
    int start;
    credit = INIT_CREDIT - occupancy[k];
    start = cycle;
    if (credit == target + 1) begin
      credit_allow[k]++;
      credit++;
      while (occupancy[k] != INIT_CREDIT - credit && cycle - start < 100) step();
    end
    if (credit > target) begin
      enable = enable_value[$];
      axi_write(REG_CLUSTER_ENABLE, 32'(1 << k));
      push_beats(credit - target);
      wait_delivered(400);
      axi_write(REG_CLUSTER_ENABLE, 32'(enable));
    end else if (credit < target) begin
      credit_allow[k] += target - credit;
    end
    start = cycle;
    while (occupancy[k] != INIT_CREDIT - target && cycle - start < 200) step();
    if (occupancy[k] != INIT_CREDIT - target)
      fail($sformatf("bench: cluster %0d holds %0d beats, %0d wanted", k, occupancy[k], INIT_CREDIT - target));
    step(4);
  endtask

  // SUB_LANES is taken from the token of an eight-way split's first batch, because the bench overrides no
  // parameter and reads nothing inside the block. The core is reset afterwards so that every run starts clean.
  task automatic read_sub_lanes();
    lane_t lane;
    logic [41:0] processed;
    int cost;
    int start;
    logic [31:0] token;
    lane = lane_of_cost(current_threshold << 3);
    processed = processed_factors(lane.domain, lane.partition, lane.factors);
    cost = patch_cost(lane.domain, lane.partition, processed);
    if (split_level(cost, current_threshold) != 3) fail($sformatf("bench: probe patch of cost %0d is not an eight-way split", cost));
    probing = 1'b1;
    models_active = 1'b0;
    push_single(lane);
    start = cycle;
    while (ord_valid[0] !== 1'b1 && cycle - start < 100) step();
    token = ord_token[31:0];
    if (ord_valid[0] !== 1'b1) begin
      fail("no token for the probe patch: SUB_LANES cannot be read at the ports");
    end else if (token[24] !== 1'b1 || token[22] !== 1'b1 || token[15:0] !== lane.id) begin
      fail($sformatf("probe token %h is not the first batch of the probe patch %h", token, lane.id));
    end else begin
      sub_lanes = int'(token[21:19]);
      if (sub_lanes < SUB_LANES_MIN || sub_lanes > SUB_LANES_MAX)
        fail($sformatf("the probe patch's first batch holds %0d sub-patches, outside %0d to %0d", sub_lanes,
                       SUB_LANES_MIN, SUB_LANES_MAX));
    end
    if (sub_lanes < SUB_LANES_MIN) sub_lanes = SUB_LANES_MIN;
    step(60);
    probing = 1'b0;
    core_reset_request = 1'b0;
    step(4);
    core_reset_request = 1'b1;
    while (in_core_reset) step();
  endtask

  // power-up: both resets held, then the axi4-lite domain, then the core

  task automatic power_up(bit thorough = 1'b0);
    core_reset_request = 1'b0;
    axi_reset_request = 1'b0;
    step(8);
    axi_judge = 1'b1;
    step(8);
    axi_reset_request = 1'b1;
    step(8);
    axi_expect(REG_STATUS, 32'h1);
    if (thorough) begin
      axi_expect(REG_ID, ID_VALUE);
      axi_expect(REG_PATCH_COUNT, 32'h0);
      axi_expect(REG_LOAD, 32'h0);
      axi_expect(REG_CREDIT + 12'h1C, 32'd32);
      axi_expect(REG_ERROR, 32'h0);
      axi_write(REG_SPLIT_THRESHOLD, 32'h0000_0345);
      axi_expect(REG_SPLIT_THRESHOLD, 32'h0000_0345);
      axi_write(REG_SPLIT_THRESHOLD, 32'h0000_0200);
    end
    core_reset_request = 1'b1;
    while (in_core_reset) step();
    if (sub_lanes == 0) begin
      read_sub_lanes();
      $display("SUB_LANES %0d, read at the ports", sub_lanes);
    end
    if (in_ready !== 1'b1) fail("in_ready low after reset");
  endtask

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("summary: %0d patches, %0d culled, %0d batches, %0d tokens, %0d picks checked (%0d exact), %0d STATUS reads judged, %0d core resets",
             patch_count, cull_count, batches.size(), tokens_received, picks_checked, picks_exact, status_checks, core_resets);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // tests

  bit feeding = 1'b0;
  bit feed_pause = 1'b0;
  int feed_kind = 0;
  bit background = 1'b0;
  bit background_running = 1'b0;
  logic [15:0] factor_words [0:1023];
  logic [15:0] vector_words [0:17*2000-1];

`include "tpr_tb_weight.svh"

  // keeps the intake busy while feeding is set
  task automatic feeder();
    while (feeding) begin
      while (!feed_pause && send_queue.size() < 16) begin
        case (feed_kind)
          0: push_pair(unsplit_lane(), unsplit_lane());
          1: begin
            if (chance(70)) push_pair(random_lane(5), random_lane(5));
            else push_single(random_lane(5));
          end
          default: begin
            if (chance(70)) push_pair(random_lane(5), random_lane(5));
            else push_single(lane_of_cost(200 + random_below(1200)));
          end
        endcase
      end
      step();
    end
  endtask

  task automatic test_workload();
    int window_start;
    int window_patches;
    int start_count;
    power_up();
    set_returns(1, 0, 1);
    order_ready_percent = 100;
    feed_kind = 0;
    feeding = 1'b1;
    fork
      feeder();
    join_none
    step(300);
    window_start = cycle;
    start_count = accepted_patches;
    require_ready = 1'b1;
    for (int i = 0; i < 8; i++) begin
      step(500);
      void'(issue(1'b0, REG_STATUS, '0, '0, 0, 0, 0, 1'b1, 32'h0, 32'hFFFF_FFFF));
    end
    require_ready = 1'b0;
    window_patches = accepted_patches - start_count;
    feeding = 1'b0;
    $display("FIGURE unsplit_patches_per_kcycle %0d", (window_patches * 1000) / 4000);
    $display("FIGURE workload_window_start_ns %0d", int'(window_start * period_ns));
    $display("FIGURE workload_window_end_ns %0d", int'((window_start + 4000) * period_ns));
    if (ready_low_cycles != 0) fail($sformatf("in_ready was low in %0d cycles of the window", ready_low_cycles));
    step(2);
    drain();
    check_registers();
`ifdef TPR_WB
    weight_share();
`endif
  endtask

  task automatic test_latency();
    power_up();
`ifdef TPR_WB
    write_weights(32'h3214_2143);
`endif
    set_returns(1, 0, 1);
    hold_done(8'hFF);
    latency_check = 1'b1;
    require_exact_picks = 1'b1;
    for (int i = 0; i < 160; i++) begin
      int kind;
      kind = i < 8 ? i % 4 : random_below(6);
      case (kind)
        0: push_transfer(unsplit_lane(), unsplit_lane(), 2'b11, 0, 1'b1);
        1: push_transfer(unsplit_lane(), garbage_lane(), 2'b01, 0, 1'b1);
        2: push_transfer(make_lane(2'd3, 2'd0, '0), unsplit_lane(), 2'b11, 0, 1'b1);
        3: push_transfer(unsplit_lane(), make_lane(2'd0, 2'd1, '0), 2'b11, 0, 1'b1);
        4: push_transfer(lane_of_cost(513 + random_below(1500)), garbage_lane(), 2'b01, 0, 1'b1);
        default: push_transfer(unsplit_lane(), unsplit_lane(), 2'b11, 0, 1'b1);
      endcase
      wait_delivered(200);
      step(2);
      if (chance(40)) release_done(8'(random_word()));
      step(random_below(4));
    end
    require_exact_picks = 1'b0;
    release_done(8'hFF);
    hold_done(8'h00);
    drain();
    check_registers();
    $display("latency: %0d patches measured, largest %0d cycles (split patches %0d)", latency_samples, latency_max,
             split_latency_max);
    $display("FIGURE intake_to_port_cycles %0d", latency_max);
    if (latency_samples < 150) fail("too few latency samples");
  endtask

  task automatic write_threshold(int value);
    axi_write(REG_SPLIT_THRESHOLD, 32'(value));
  endtask

  task automatic test_split();
    int thresholds [8] = '{16'h0200, 100, 37, 1000, 4355, 16'hFFFF, 0, 1};
    int split_patch;
    int changed_from;
    int received;
    int start;
    int held_batches;
    power_up();
    set_returns(2, 1, 2);
    held_batches = INIT_CREDIT / batch_beats(1'b1, sub_lanes);
    foreach (thresholds[i]) begin
      int t;
      t = thresholds[i];
      write_threshold(t);
      for (int s = -1; s <= 7; s++) begin
        for (int side = 0; side < 2; side++) begin
          int cost;
          cost = s < 0 ? t - 1 + side * 100 : s == 7 ? ((t + 1) << 6) + 200 * side : ((t + 1) << s) - 1 + side;
          if (cost >= 9 && cost <= 4356) begin
            push_single(lane_of_cost(cost));
            push_pair(lane_of_cost(cost), unsplit_lane());
            push_pair(unsplit_lane(), lane_of_cost(cost));
          end
        end
      end
      if (t > 1) begin
        for (int n = 0; n < 12; n++) push_pair(random_lane(10), random_lane(10));
        for (int n = 0; n < 6; n++) push_pair(lane_of_cost(9 + random_below(4300)), lane_of_cost(9 + random_below(4300)));
      end
      drain();
    end
    check_registers();

    // unsplit pairs of the costliest patches, 9,800 a batch, held on the loads
    write_threshold(16'hFFFF);
    hold_done(8'hFF);
    for (int i = 0; i < 12; i++) push_pair(costliest_lane(), costliest_lane());
    wait_delivered(400);
    step(8);
    check_registers(1'b0);
    release_done(8'hFF);
    hold_done(8'h00);
    drain();
    check_registers();

    // the first transfer after the write commits uses the new threshold
    write_threshold(300);
    sender_hold = 1'b1;
    sender_release_on_commit = 1'b1;
    push_pair(lane_of_cost(500), lane_of_cost(250));
    push_single(lane_of_cost(301));
    write_threshold(250);
    drain();

    // threshold change while a patch is being split
    write_threshold(100);
    axi_write(REG_CLUSTER_ENABLE, 32'h01);
    hold_credit(8'h01);
    split_patch = patches.size();
    changed_from = split_patch + 1;
    received = batches_received[0];
    push_single(lane_of_cost(4000));
    push_pair(lane_of_cost(150), lane_of_cost(150));
    push_single(lane_of_cost(300));
    push_pair(lane_of_cost(210), unsplit_lane());
    start = cycle;
    while (batches_received[0] - received < held_batches && cycle - start < 400) step();
    step(60);
    if (patches.size() <= split_patch || patches[split_patch].split_log2 != 6) begin
      fail("bench: the split patch was not taken");
    end else if (batches[patches[split_patch].first_batch + patches[split_patch].batch_count - 1].first_beat >= 0) begin
      fail("bench: the split drained before the threshold change");
    end
    write_threshold(200);
    if (changed_from < patches.size()) rethreshold(changed_from, 200);
    $display("threshold change during a split: %0d of %0d batches sent, %0d later patches taken before the change",
             batches_received[0] - received, split_batch_count(6, sub_lanes), patches.size() - changed_from);
    hold_credit(8'h00);
    drain();
    if (patches[changed_from].split_log2 != 0) fail("bench: the patch after the split did not change its split");

    // lane 1 forms its first batch after lane 0's, under the threshold then in force
    write_threshold(100);
    hold_credit(8'h01);
    split_patch = patches.size();
    received = batches_received[0];
    push_pair(lane_of_cost(4000), lane_of_cost(150));
    push_single(lane_of_cost(180));
    start = cycle;
    while (batches_received[0] - received < held_batches && cycle - start < 400) step();
    step(60);
    if (patches.size() <= split_patch + 1 || patches[split_patch].split_log2 != 6) begin
      fail("bench: the split patch was not taken");
    end else if (batches[patches[split_patch].first_batch + patches[split_patch].batch_count - 1].first_beat >= 0) begin
      fail("bench: the split drained before the threshold change");
    end
    write_threshold(200);
    rethreshold(split_patch + 1, 200);
    hold_credit(8'h00);
    drain();
    if (patches[split_patch + 1].split_log2 != 0) fail("bench: lane 1 did not change its split");
    axi_write(REG_CLUSTER_ENABLE, 32'hFF);
    check_registers();
  endtask

  task automatic send_factor_cases();
    int fd;
    int count;
    for (int i = 0; i < 1024; i++) factor_words[i] = 16'hDEAD;
    fd = $fopen("tests/cases/factor_cases.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/factor_cases.hex is missing");
      return;
    end
    $fclose(fd);
    $readmemh("tests/cases/factor_cases.hex", factor_words);
    count = 0;
    while (count < 170 && factor_words[6 * count] != 16'hDEAD) begin
      logic [15:0] value;
      logic [95:0] base;
      logic [95:0] factors;
      bit culls;
      value = factor_words[6 * count];
      culls = factor_words[6 * count + 1][0];
      if (fp16_culls(value) != culls)
        fail($sformatf("factor table line %0d: %h culls %0d, bench model says %0d", count, value, culls, fp16_culls(value)));
      for (int mode = 0; mode < 4; mode++) begin
        int expected;
        int model;
        expected = factor_words[6 * count + 2 + mode];
        model = round_factor(fp16_limited(value), 2'(mode));
        if (expected != model)
          fail($sformatf("factor table line %0d: %h in mode %0d gives %0d, bench model says %0d", count, value, mode,
                         expected, model));
      end
      for (int f = 0; f < 6; f++) base[16*f +: 16] = fp16_quarters(9 + f * 3);
      for (int mode = 0; mode < 4; mode++) begin
        factors = base;
        factors[16 * (count % 3) +: 16] = value;
        factors[48 +: 16] = value;
        factors[80 +: 16] = value;
        push_pair(make_lane(2'd0, 2'(mode), factors), make_lane(2'd0, 2'(mode), {base[95:80], value, base[63:0]}));
        factors = base;
        factors[16 * (count % 4) +: 16] = value;
        push_pair(make_lane(2'd1, 2'(mode), factors), make_lane(2'd1, 2'(mode), {value, value, base[63:0]}));
        factors = base;
        factors[16 * (count % 2) +: 16] = value;
        for (int f = 2; f < 6; f++) factors[16*f +: 16] = value;
        push_pair(make_lane(2'd2, 2'(mode), factors), make_lane(2'd3, 2'(mode), base));
      end
      count++;
    end
    $display("factor table: %0d values", count);
    if (count < 20) fail("factor table has too few lines");
  endtask

  task automatic send_cost_vectors();
    int fd;
    int count;
    lane_t pending;
    bit have_pending;
    for (int i = 0; i < 17 * 2000; i++) vector_words[i] = 16'hDEAD;
    fd = $fopen("tests/cases/cost_vectors.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/cost_vectors.hex is missing");
      return;
    end
    $fclose(fd);
    $readmemh("tests/cases/cost_vectors.hex", vector_words);
    count = 0;
    have_pending = 1'b0;
    while (count < 2000 && vector_words[17 * count] != 16'hDEAD) begin
      logic [1:0] domain;
      logic [1:0] partition;
      logic [95:0] factors;
      logic [41:0] processed;
      bit culled;
      int cost;
      lane_t lane;
      domain = vector_words[17 * count + 1][1:0];
      partition = vector_words[17 * count + 2][1:0];
      for (int f = 0; f < 6; f++) factors[16*f +: 16] = vector_words[17 * count + 3 + f];
      culled = patch_culled(domain, factors);
      processed = processed_factors(domain, partition, factors);
      cost = patch_cost(domain, partition, processed);
      if (culled != vector_words[17 * count + 9][0])
        fail($sformatf("cost vector %0d: culled %0d in the file, %0d in the bench model", count,
                       vector_words[17 * count + 9][0], culled));
      if (!culled) begin
        for (int f = 0; f < 6; f++) begin
          if (int'(processed[7*f +: 7]) != int'(vector_words[17 * count + 10 + f]))
            fail($sformatf("cost vector %0d factor %0d: %0d in the file, %0d in the bench model", count, f,
                           vector_words[17 * count + 10 + f], processed[7*f +: 7]));
        end
        if (cost != int'(vector_words[17 * count + 16]))
          fail($sformatf("cost vector %0d: cost %0d in the file, %0d in the bench model", count,
                         vector_words[17 * count + 16], cost));
      end
      lane = make_lane(domain, partition, factors);
      if (have_pending) begin
        push_pair(pending, lane, random_below(3) == 0 ? 1 : 0);
        have_pending = 1'b0;
      end else if (chance(20)) begin
        push_single(lane);
      end else begin
        pending = lane;
        have_pending = 1'b1;
      end
      count++;
    end
    if (have_pending) push_single(pending);
    $display("cost vectors: %0d patches", count);
    if (count < 100) fail("cost vector file has too few lines");
  endtask

  task automatic test_cull();
    transfer_t bad;
    power_up();
    set_returns(1, 2, 3);
    write_threshold(16'hFFFF);
    send_factor_cases();
    drain();
    check_registers();
    send_cost_vectors();
    drain();

    // lane 1 without lane 0 is ignored
    bad.lane0 = unsplit_lane();
    bad.lane1 = unsplit_lane();
    bad.valid = 2'b10;
    bad.gap = 0;
    bad.bad_cycles = 6;
    bad.latency = 1'b0;
    send_queue.push_back(bad);
    push_pair(unsplit_lane(), unsplit_lane());
    send_queue.push_back(bad);
    push_single(random_lane(50));
    drain();
    check_registers();
  endtask

  function automatic int received_total();
    int total;
    total = 0;
    for (int k = 0; k < cluster_count; k++) total += batches_received[k];
    return total;
  endfunction

  // the threshold at which a patch of FULL_BATCH_COST fills every sub-patch lane of its first batch
  function automatic int full_batch_threshold();
    return FULL_BATCH_COST >> full_batch_level(sub_lanes);
  endfunction

  task automatic test_credit();
    int earlier;
    int first;
    int largest;
    int rest;
    int received_before [8];
    power_up();
    set_returns(2, 0, 2);

    // picks against exact loads, spaced
    hold_done(8'hFF);
    require_exact_picks = 1'b1;
    for (int i = 0; i < 48; i++) begin
      case (random_below(4))
        0: push_pair(unsplit_lane(), unsplit_lane());
        1: push_single(unsplit_lane());
        2: push_single(lane_of_cost(600 + random_below(1400)));
        default: push_pair(lane_of_cost(9 + random_below(500)), lane_of_cost(9 + random_below(500)));
      endcase
      wait_delivered(300);
      step(3);
      if (chance(25)) release_done(8'(random_word()));
    end
    require_exact_picks = 1'b0;
    step(10);
    check_registers();
    release_done(8'hFF);
    hold_done(8'h00);
    drain();

    // the least-loaded cluster has no credit
    hold_done(8'hFE);
    axi_write(REG_CLUSTER_ENABLE, 32'h01);
    hold_credit(8'h01);
    for (int i = 0; i < 8; i++) push_pair(unsplit_lane(), unsplit_lane());
    wait_delivered(400);
    step(8);
    axi_expect(REG_CREDIT, 32'd0);
    axi_expect(REG_LOAD, 32'd0);
    axi_write(REG_CLUSTER_ENABLE, 32'hFE);
    for (int i = 0; i < 14; i++) push_pair(unsplit_lane(), lane_of_cost(300 + random_below(200)));
    wait_delivered(400);
    axi_write(REG_CLUSTER_ENABLE, 32'hFF);
    earlier = batches_received[0];
    for (int i = 0; i < 24; i++) push_pair(unsplit_lane(), unsplit_lane(), i % 2 == 0 ? 3 : 0);
    wait_delivered(600);
    if (batches_received[0] != earlier) fail("a batch went to cluster 0 while it had no credit");
    axi_expect(REG_CREDIT, 32'd0);
    credit_hold[0] = 1'b0;
    step(40);
    require_exact_picks = 1'b1;
    push_single(unsplit_lane());
    wait_delivered(200);
    require_exact_picks = 1'b0;
    if (batches_received[0] != earlier + 1) fail("cluster 0 did not take the next batch once its credit returned");
    release_done(8'hFF);
    hold_done(8'h00);
    drain();
    check_registers();

    // one cluster far below the rest, back-to-back batches
    hold_done(8'hFE);
    axi_write(REG_CLUSTER_ENABLE, 32'hFE);
    for (int i = 0; i < 40; i++) push_pair(lane_of_cost(1000 + random_below(2000)), unsplit_lane());
    wait_delivered(1500);
    axi_write(REG_CLUSTER_ENABLE, 32'hFF);
    earlier = batches_received[0];
    for (int i = 0; i < 80; i++) begin
      if (i % 10 == 9) push_single(lane_of_cost(520 + random_below(300)));
      else push_pair(unsplit_lane(), unsplit_lane());
    end
    wait_delivered(2000);
    $display("the least-loaded cluster took %0d of the burst's batches", batches_received[0] - earlier);
    if (batches_received[0] - earlier < 8) fail("the least-loaded cluster took fewer batches than its credit holds");
    release_done(8'hFF);
    hold_done(8'h00);
    drain();
    check_registers();

    // only one cluster enabled
    axi_write(REG_CLUSTER_ENABLE, 32'h20);
    for (int k = 0; k < cluster_count; k++) received_before[k] = batches_received[k];
    for (int i = 0; i < 50; i++) begin
      if (i % 7 == 3) push_single(lane_of_cost(700 + random_below(1300)));
      else push_pair(unsplit_lane(), unsplit_lane());
    end
    drain();
    for (int k = 0; k < cluster_count; k++) begin
      if (k != 5 && batches_received[k] != received_before[k])
        fail($sformatf("cluster %0d got a batch while only cluster 5 was enabled", k));
    end

    // credit one beat short of the largest batch, which waits
    largest = batch_beats(1'b1, sub_lanes);
    axi_write(REG_CLUSTER_ENABLE, 32'h01);
    hold_credit(8'h01);
    push_beats(INIT_CREDIT - sub_lanes);
    wait_delivered(400);
    axi_expect(REG_CREDIT, 32'(sub_lanes));
    write_threshold(full_batch_threshold());
    earlier = batches.size();
    push_single(lane_of_cost(FULL_BATCH_COST));
    step(80);
    if (batches.size() <= earlier || batches[earlier].beats != largest) begin
      fail($sformatf("bench: the %0d-beat batch was not taken", largest));
    end else begin
      rest = 0;
      for (int b = earlier + 1; b < batches.size(); b++) rest += batches[b].beats;
      if (batches[earlier].first_beat >= 0)
        fail($sformatf("a %0d-beat batch was sent against %0d beats of credit", largest, sub_lanes));
      axi_expect(REG_BATCH_COUNT, 32'(earlier));
      axi_expect(REG_STATUS, 32'h0);
      credit_allow[0] = 1;
      step(40);
      if (batches[earlier].first_beat < 0)
        fail($sformatf("a %0d-beat batch was not sent against %0d beats of credit", largest, largest));
      credit_allow[0] += rest;
      wait_delivered(200);
      axi_expect(REG_CREDIT, 32'd0);
      push_single(unsplit_lane());
      step(40);
      if (batches.size() == earlier + 2 && batches[earlier + 1].first_beat >= 0) fail("a batch was sent with no credit");
      credit_allow[0] = 2;
      wait_delivered(200);
    end
    hold_credit(8'h00);
    write_threshold(16'h200);
    drain();

    // a cluster disabled while it holds work
    axi_write(REG_CLUSTER_ENABLE, 32'hFF);
    hold_done(8'h08);
    for (int i = 0; i < 40; i++) push_pair(unsplit_lane(), unsplit_lane());
    step(14);
    axi_write(REG_CLUSTER_ENABLE, 32'hF7);
    first = batches.size();
    for (int i = 0; i < 40; i++) push_pair(unsplit_lane(), unsplit_lane());
    wait_delivered(1000);
    for (int b = first; b < batches.size(); b++) begin
      if (batches[b].cluster == 3) fail($sformatf("batch %0d went to disabled cluster 3", b));
    end
    axi_expect(REG_LOAD + 12'd12, 32'(bench_load[3]));
    release_done(8'h08);
    hold_done(8'h00);
    drain();
    axi_expect(REG_LOAD + 12'd12, 32'd0);
    axi_write(REG_CLUSTER_ENABLE, 32'hFF);
    check_registers();

    // the only enabled cluster withholds credit: the intake stalls behind the waiting pick
    axi_write(REG_CLUSTER_ENABLE, 32'h10);
    hold_credit(8'h10);
    earlier = accepted_patches;
    for (int i = 0; i < 300; i++) push_pair(unsplit_lane(), unsplit_lane());
    step(400);
    $display("with the only enabled cluster withholding credit the intake stalled after %0d patches",
             accepted_patches - earlier);
    if (send_queue.size() == 0) fail("the intake did not stall while no cluster could take a batch");
    axi_expect(REG_CREDIT + 12'd16, 32'd0);
    axi_expect(REG_STATUS, 32'h0);
    hold_credit(8'h00);
    drain();
    axi_write(REG_CLUSTER_ENABLE, 32'hFF);

    // the largest batch against one beat less of credit at the least-loaded cluster goes to another one
    axi_write(REG_CLUSTER_ENABLE, 32'h01);
    hold_credit(8'h01);
    push_beats(INIT_CREDIT - sub_lanes);
    wait_delivered(400);
    axi_write(REG_CLUSTER_ENABLE, 32'h02);
    hold_done(8'h02);
    push_single(unsplit_lane());
    wait_delivered(200);
    step(4);
    axi_write(REG_CLUSTER_ENABLE, 32'h03);
    write_threshold(full_batch_threshold());
    earlier = batches.size();
    push_single(lane_of_cost(FULL_BATCH_COST));
    wait_delivered(200);
    if (batches[earlier].beats != largest || batches[earlier].cluster != 1)
      fail($sformatf("a %0d-beat batch went to cluster %0d with %0d beats of credit there", batches[earlier].beats,
                     batches[earlier].cluster, sub_lanes));

    // the least-loaded cluster gets a pair and then a single on consecutive cycles, its credit covering the pair
    write_threshold(16'h200);
    set_held_credit(0, 4);
    credit_allow[0] = 0;
    earlier = batches.size();
    push_pair(unsplit_lane(), unsplit_lane());
    push_single(unsplit_lane());
    wait_delivered(200);
    if (batches[earlier].cluster != 0 || batches[earlier + 1].cluster != 1)
      fail($sformatf("pair and single went to clusters %0d and %0d, 0 and 1 expected", batches[earlier].cluster,
                     batches[earlier + 1].cluster));
    hold_credit(8'h00);
    release_done(8'hFF);
    hold_done(8'h00);
    drain();

    // one cluster enabled: a pair followed at once by a single waits for staging
    axi_write(REG_CLUSTER_ENABLE, 32'h40);
    for (int i = 0; i < 12; i++) begin
      push_pair(unsplit_lane(), unsplit_lane());
      push_single(unsplit_lane());
    end
    drain();
    axi_write(REG_CLUSTER_ENABLE, 32'hFF);
    check_registers();

    // edge timing of credit and completion returns against a pick that waits for credit
    return_timing(0, 1, 300, 100, 0, 0, 1, -1, 0);
    return_timing(0, 1, 300, 100, 0, 0, 1, 0, 1);
    return_timing(0, 1, 300, 100, 1, 0, 2, 0, 1);
    return_timing(6, 7, 300, 100, 0, 0, 1, -1, 0);
    return_timing(6, 7, 300, 100, 0, 0, 1, 0, 1);
    return_timing(4, 5, 200, 200, 0, 0, 0, 0, 0);
    check_registers();
`ifdef TPR_WB
    weight_changes();
    weight_wrap();
`endif
  endtask

  // clusters first and second run out of credit with one batch each outstanding (patch costs first_cost and
  // second_cost), and a single-patch batch waits. Each then returns two credits, the second at edge t plus
  // credit_first or credit_second. The completion of first is held (done_mode 0), returned at edge t plus
  // done_first (1), or returned before the batch waits (2). The rule puts the pick at the first edge p with a
  // credit two edges old, and it sees completions three edges old.
  task automatic return_timing(int first, int second, int first_cost, int second_cost, int credit_first,
                               int credit_second, int done_mode, int done_first, int expected);
    int cluster [2];
    int t;
    int probe;
    cluster[0] = first;
    cluster[1] = second;
    hold_credit(8'(1 << first) | 8'(1 << second));
    for (int side = 0; side < 2; side++) begin
      axi_write(REG_CLUSTER_ENABLE, 32'(1 << cluster[side]));
      hold_done(side == 0 ? 8'h00 : 8'(1 << first));
      for (int i = 0; i < 7; i++) push_pair(unsplit_lane(), unsplit_lane());
      wait_delivered(400);
      release_done(8'(1 << cluster[side]));
      hold_done(8'(1 << first) | 8'(1 << second));
      push_pair(lane_of_cost(side == 0 ? first_cost : second_cost), lane_of_cost(side == 0 ? first_cost : second_cost));
      wait_delivered(200);
      step(4);
    end
    if (done_mode == 2) release_done(8'(1 << first));
    axi_write(REG_CLUSTER_ENABLE, 32'((1 << first) | (1 << second)));
    probe = batches.size();
    push_single(lane_of_cost(20));
    step(30);
    if (batches.size() != probe + 1 || batches[probe].first_beat >= 0) fail("bench: the probe batch did not wait for credit");
    t = cycle + 10;
    credit_release_at[first].push_back(t - 2);
    credit_release_at[first].push_back(t + credit_first - 1);
    credit_release_at[second].push_back(t - 2);
    credit_release_at[second].push_back(t + credit_second - 1);
    if (done_mode == 1) done_release_at[first].push_back(t + done_first - 1);
    step(30);
    if (batches[probe].cluster != cluster[expected])
      fail($sformatf("credits of clusters %0d and %0d at edges %0d and %0d, completion of %0d at edge %0d: the waiting batch went to cluster %0d, expected %0d",
                     first, second, t + credit_first, t + credit_second, first, done_mode == 1 ? t + done_first : -1,
                     batches[probe].cluster, cluster[expected]));
    hold_credit(8'h00);
    release_done(8'hFF);
    hold_done(8'h00);
    drain();
  endtask

  task automatic test_order();
    int counts [6] = '{1, 3, 5, 7, 2, 1};
    int earlier;
    int picked_before;
    int start;
    power_up();
    set_returns(1, 0, 1);

    // odd counts with ord_ready low, then high
    foreach (counts[i]) begin
      order_ready_percent = 0;
      for (int n = 0; n < counts[i]; n++) push_pair(unsplit_lane(), unsplit_lane(), n == 0 ? 0 : random_below(3));
      wait_sent(200);
      step(40);
      if (ord_valid[0] !== 1'b1) fail($sformatf("%0d tokens held, ord_valid[0] low", counts[i]));
      if (counts[i] == 1 && ord_valid !== 2'b01) fail($sformatf("one token held, ord_valid %b", ord_valid));
      axi_expect(REG_STATUS, 32'h0);
      order_ready_percent = 100;
      if (i == 3) push_single(unsplit_lane());
      drain(200);
    end

    // end of a draw with one token pending
    for (int i = 0; i < 6; i++) begin
      start = cycle;
      push_pair(unsplit_lane(), unsplit_lane());
      wait_delivered(60);
      if (cycle - start > 40) fail($sformatf("lone token took %0d cycles", cycle - start));
      step(i);
    end
    drain();

    // ready in single-cycle pulses while tokens pile up
    foreach (counts[i]) begin
      order_ready_period = 2 + i;
      for (int n = 0; n < 10 + counts[i]; n++) push_pair(unsplit_lane(), unsplit_lane(), n % 3 == 0 ? 0 : 1);
      if (i % 2 == 1) push_single(unsplit_lane());
      wait_sent(400);
      step(30);
      order_ready_period = 0;
      drain(400);
    end

    // ready toggling with sparse batches, tokens pass the pairing register
    order_ready_percent = 30;
    for (int i = 0; i < 120; i++) begin
      if (chance(50)) push_pair(unsplit_lane(), unsplit_lane(), random_below(6));
      else push_single(random_lane(10), random_below(6));
    end
    wait_sent(2000);
    order_ready_percent = 100;
    drain();
    check_registers();

    // more than 2,048 batches with ord_ready low
    order_ready_percent = 0;
    earlier = received_total();
    picked_before = batches.size();
    for (int i = 0; i < 2100; i++) push_pair(unsplit_lane(), unsplit_lane());
    start = cycle;
    while (cycle - start < 3000 && !(received_total() - earlier >= ORDER_DEPTH && send_queue.size() != 0)) step();
    step(200);
    $display("ord_ready low: %0d batches picked, %0d transfers waiting", received_total() - earlier, send_queue.size());
    if (received_total() - earlier != ORDER_DEPTH)
      fail($sformatf("%0d batches picked with ord_ready low, %0d expected", received_total() - earlier, ORDER_DEPTH));
    if (send_queue.size() == 0) fail("intake did not stall behind the full order table");
    axi_expect(REG_BATCH_COUNT, 32'(picked_before + ORDER_DEPTH));
    order_ready_percent = 100;
    drain(8000);
    check_registers();
  endtask

  task automatic test_core_reset();
    power_up();
    set_returns(2, 3, 4);
    write_threshold(300);
    order_ready_percent = 85;
    feed_kind = 1;
    feeding = 1'b1;
    fork
      feeder();
    join_none
    step(300);

    // long reset, in the cycle after the first beat of a batch reached its cluster: returns ignored,
    // axi4-lite runs, then one transfer in the first cycle
    while (!(receiving[0] >= 0 && receive_beat[0] == 1)) step();
    core_reset_request = 1'b0;
    step(6);
    for (int k = 0; k < cluster_count; k++) inject_credit[k] = 1'b1;
    step(2);
    for (int k = 0; k < cluster_count; k++) inject_done[k] = 100 + k;
    axi_expect(REG_STATUS, 32'h1);
    axi_expect(REG_CREDIT + 12'd8, 32'd32);
    axi_expect(REG_LOAD, 32'd0);
    axi_expect(REG_PATCH_COUNT, 32'd0);
    axi_expect(REG_BATCH_COUNT, 32'd0);
    axi_expect(REG_ERROR, 32'd0);
    write_threshold(400);
    axi_expect(REG_SPLIT_THRESHOLD, 32'd400);
    feed_pause = 1'b1;
    step(2);
    send_queue.delete();
    send_active = 1'b0;
    push_pair(unsplit_lane(), unsplit_lane());
    core_reset_request = 1'b1;
    while (in_core_reset) step();
    step(1);
    if (first_accept_after_reset != core_m + 3)
      fail($sformatf("first transfer after the core reset at edge %0d, expected %0d", first_accept_after_reset, core_m + 3));
    drain();
    check_registers();
    feed_pause = 1'b0;

    // short resets in mid-traffic
    for (int round = 0; round < 2; round++) begin
      step(250);
      core_reset_request = 1'b0;
      step(round == 0 ? 1 : 3);
      core_reset_request = 1'b1;
      while (in_core_reset) step();
      step(1);
      if (first_accept_after_reset != core_m + 3)
        fail($sformatf("first transfer after the core reset at edge %0d, expected %0d", first_accept_after_reset, core_m + 3));
    end
    step(300);
    feeding = 1'b0;
    drain();
    check_registers();
    axi_expect(REG_SPLIT_THRESHOLD, 32'd400);
    axi_expect(REG_ERROR, 32'd0);
`ifdef TPR_WB
    weight_core_reset();
`endif
    core_reset_intake();
  endtask

  // Two unsplit patches offered in every cycle through core resets of 1, 2, 3, 4, 6 and 10 cycles, each driven
  // low while in_ready is high. The sender fails any transfer taken from edge n + 1 through edge m + 2, and the
  // reset monitor fails in_ready high after edge n; the first transfer after the reset must be at edge m + 3.
  task automatic core_reset_intake();
    int lengths[6] = '{1, 2, 3, 4, 6, 10};
    int start;
    set_returns(1, 0, 1);
    order_ready_percent = 100;
    feed_pause = 1'b0;
    feeding = 1'b0;
    foreach (lengths[i]) begin
      for (int p = 0; p < 64; p++) push_pair(unsplit_lane(), unsplit_lane());
      step(8);
      start = cycle;
      while (in_ready !== 1'b1 && cycle - start < 200) step();
      if (in_ready !== 1'b1) begin
        fail("bench: in_ready never high ahead of a short core reset");
        return;
      end
      core_reset_request = 1'b0;
      step(lengths[i]);
      core_reset_request = 1'b1;
      while (in_core_reset) step();
      step(1);
      if (core_m - core_n != lengths[i])
        fail($sformatf("bench: core reset of %0d cycles planned, rst_n sampled low from edge %0d to %0d", lengths[i],
                       core_n, core_m - 1));
      if (send_queue.size() == 0) fail("bench: the sender ran out of patches during a short core reset");
      if (first_accept_after_reset != core_m + 3)
        fail($sformatf("core reset of %0d cycles: first transfer after it at edge %0d, expected %0d", lengths[i],
                       first_accept_after_reset, core_m + 3));
      drain();
    end
    check_registers();
    axi_expect(REG_ERROR, 32'h0);
  endtask

  task automatic test_axi_reset();
    int tag_write;
    int tag_read;
    int earlier;
    int first_tag;
    power_up();
    set_returns(2, 2, 3);
    axi_write(REG_CLUSTER_ENABLE, 32'hF7);
    write_threshold(16'h150);
    inject_credit[5] = 1'b1;
    inject_done[6] = 7;
    step(8);
    axi_expect(REG_ERROR, 32'h2040);
    order_ready_percent = 90;
    earlier = batches_received[3];
    feed_kind = 2;
    feeding = 1'b1;
    fork
      feeder();
    join_none
    step(200);

    // a write with only its address accepted, and a read with its response held
    tag_write = issue(1'b1, REG_CLUSTER_ENABLE, 32'h00, 4'hF, 1, 1000, 0, 1'b0, '0, '0);
    tag_read = issue(1'b0, REG_SPLIT_THRESHOLD, '0, '0, 0, 0, 1000, 1'b0, '0, '0);
    step(12);
    if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b1 || s_axil_awready !== 1'b0 || s_axil_wready !== 1'b1)
      fail("AXI4-Lite setup for the reset did not happen");
    axi_reset_request = 1'b0;
    step(40);
    if (request_state[tag_write] != 2 || request_state[tag_read] != 2) fail("bench: pending AXI4-Lite requests were not dropped");
    axi_reset_request = 1'b1;
    first_tag = issue(1'b0, REG_CLUSTER_ENABLE, '0, '0, 0, 0, 0, 1'b0, '0, '0);
    wait_request(first_tag);
    if (request_edge[first_tag] != axi_reset_high_edge + 4)
      fail($sformatf("first address after the AXI4-Lite reset accepted at edge %0d, expected %0d", request_edge[first_tag],
                     axi_reset_high_edge + 4));
    if (request_data[first_tag] !== 32'hF7) fail($sformatf("CLUSTER_ENABLE %h after the AXI4-Lite reset", request_data[first_tag]));
    axi_expect(REG_SPLIT_THRESHOLD, 32'h150);
    axi_expect(REG_ERROR, 32'h2040);
    axi_expect(REG_STATUS, 32'h0);
    step(300);
    if (batches_received[3] != earlier) fail("disabled cluster 3 got a batch across the AXI4-Lite reset");
    feeding = 1'b0;
    drain();
    check_registers();
    axi_expect(REG_ERROR, 32'h2040);
    axi_write(REG_CLUSTER_ENABLE, 32'hF7, 4'h1, 2, 2, 3);

    // both resets together restore the configuration
    feeding = 1'b1;
    fork
      feeder();
    join_none
    step(100);
    core_reset_request = 1'b0;
    step(4);
    axi_reset_request = 1'b0;
    step(20);
    axi_reset_request = 1'b1;
    step(6);
    axi_expect(REG_CLUSTER_ENABLE, 32'hFF);
    axi_expect(REG_SPLIT_THRESHOLD, 32'h200);
    axi_expect(REG_STATUS, 32'h1);
    core_reset_request = 1'b1;
    while (in_core_reset) step();
    step(200);
    feeding = 1'b0;
    drain();
    check_registers();
    axi_expect(REG_ERROR, 32'h0);
`ifdef TPR_WB
    weight_axi_reset();
`endif
    axi_reset_outputs();
  endtask

  function automatic string axi_outputs_text();
    return $sformatf("awready %b wready %b bvalid %b arready %b rvalid %b", s_axil_awready, s_axil_wready,
                     s_axil_bvalid, s_axil_arready, s_axil_rvalid);
  endfunction

  // s_axil_aresetn low for four axi_clk cycles from edge a, the first edge that samples it low. Edges are
  // counted in clk edges, two to an axi_clk cycle, so b is a + 8. A write and a read of SPLIT_THRESHOLD wait
  // from the release and are offered in the first axi_clk cycle after edge b, so they meet at one edge and the
  // read returns the value from before the reset.
  task automatic axi_reset_held(string label);
    int a;
    int start;
    int tag_write;
    int tag_read;
    logic [15:0] threshold;
    axi_reset_request = 1'b0;
    start = cycle;
    while (!slave_in_reset && cycle - start < 20) step();
    a = axi_reset_low_edge;
    if (!slave_in_reset || cycle != a) begin
      fail($sformatf("bench: %s: the AXI4-Lite reset was not sampled", label));
      return;
    end

    // outputs in every axi_clk cycle from edge a through edge b
    for (int e = a; e <= a + 8; e += 2) begin
      while (cycle < e) step();
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
        fail($sformatf("%s: %s after edge %0d, s_axil_aresetn first sampled low at edge %0d; all low expected",
                       label, axi_outputs_text(), e, a));
      if (e == a + 4) begin
        axi_reset_request = 1'b1;
        threshold = 16'h0400 + 16'(random_below(256));
        tag_write = issue(1'b1, REG_SPLIT_THRESHOLD, 32'(threshold), 4'hF, 0, 0, 0, 1'b0, '0, '0);
        tag_read = issue(1'b0, REG_SPLIT_THRESHOLD, '0, '0, 0, 0, 0, 1'b1, 32'(reg_threshold), 32'hFFFF_FFFF);
      end
    end
    if (axi_reset_high_edge != a + 8)
      fail($sformatf("bench: %s: reset released at edge %0d, planned %0d", label, axi_reset_high_edge, a + 8));

    // readies high after edge b + 2, first accesses at edge b + 4
    while (cycle < a + 10) step();
    if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b111 || {s_axil_bvalid, s_axil_rvalid} !== 2'b00)
      fail($sformatf("%s: %s after edge %0d, reset released at edge %0d; readies high and valids low expected",
                     label, axi_outputs_text(), a + 10, a + 8));
    wait_request(tag_write);
    wait_request(tag_read);
    if (request_edge[tag_write] != a + 12)
      fail($sformatf("%s: first write after the reset committed at edge %0d, expected %0d", label,
                     request_edge[tag_write], a + 12));
    if (request_edge[tag_read] != a + 12)
      fail($sformatf("%s: first read after the reset accepted at edge %0d, expected %0d", label,
                     request_edge[tag_read], a + 12));
    axi_expect(REG_SPLIT_THRESHOLD, 32'(threshold));
  endtask

  task automatic axi_reset_outputs();
    int tag;
    int start;
    power_up();
    set_returns(1, 0, 1);
    for (int i = 0; i < 20; i++) push_pair(unsplit_lane(), unsplit_lane());
    drain();

    // a committed write waits on BREADY low
    tag = issue(1'b1, REG_SPLIT_THRESHOLD, 32'h0321, 4'hF, 0, 0, 1000, 1'b0, '0, '0);
    start = cycle;
    while (s_axil_bvalid !== 1'b1 && cycle - start < 100) step();
    if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b00110)
      fail($sformatf("no write response waiting on BREADY before the reset (%s)", axi_outputs_text()));
    axi_reset_held("BVALID held");
    if (request_state[tag] != 2) fail("bench: the write waiting on BREADY was not dropped");
    axi_expect(REG_ERROR, 32'h0);

    // an accepted read waits on RREADY low
    tag = issue(1'b0, REG_CLUSTER_ENABLE, '0, '0, 0, 0, 1000, 1'b0, '0, '0);
    start = cycle;
    while (s_axil_rvalid !== 1'b1 && cycle - start < 100) step();
    if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b11001)
      fail($sformatf("no read response waiting on RREADY before the reset (%s)", axi_outputs_text()));
    axi_reset_held("RVALID held");
    if (request_state[tag] != 2) fail("bench: the read waiting on RREADY was not dropped");

    for (int i = 0; i < 20; i++) push_pair(unsplit_lane(), unsplit_lane());
    drain();
    check_registers();
  endtask

  task automatic test_axi();
    logic [31:0] value;
    int tag_read;
    int tag_write;
    int first;
    logic [11:0] unmapped [8] = '{12'h064, 12'h068, 12'h07C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
    power_up(1'b1);

    // identification and reset values
    axi_expect(REG_ID, ID_VALUE);
    axi_expect(REG_STATUS, 32'h2);
    axi_expect(REG_CLUSTER_ENABLE, 32'hFF);
    axi_expect(REG_SPLIT_THRESHOLD, 32'h200);
    axi_expect(REG_ERROR, 32'h0);
    axi_expect(REG_WEIGHT, weight_read_value());
    check_registers();
    foreach (unmapped[i]) axi_expect(unmapped[i], 32'h0);

    // write orderings and response delays
    for (int mode = 0; mode < 3; mode++) begin
      for (int gap = 0; gap < 4; gap++) begin
        axi_write(REG_SPLIT_THRESHOLD, 32'(16'h1000 + 16 * mode + gap), 4'hF, mode, gap, (gap + mode) % 3);
        axi_expect(REG_SPLIT_THRESHOLD, 32'(16'h1000 + 16 * mode + gap));
        axi_read(REG_CLUSTER_ENABLE, value, gap);
      end
    end

    // read and write of one register at one edge
    tag_read = issue(1'b0, REG_SPLIT_THRESHOLD, '0, '0, 0, 0, 0, 1'b1, 32'h1023, 32'hFFFF_FFFF);
    tag_write = issue(1'b1, REG_SPLIT_THRESHOLD, 32'h0ABC, 4'hF, 0, 0, 0, 1'b0, '0, '0);
    wait_request(tag_read);
    wait_request(tag_write);
    if (request_edge[tag_read] != request_edge[tag_write]) fail("bench: read and write did not meet at one edge");
    axi_expect(REG_SPLIT_THRESHOLD, 32'h0ABC);
    tag_write = issue(1'b1, REG_CLUSTER_ENABLE, 32'h5A, 4'hF, 2, 0, 1, 1'b0, '0, '0);
    tag_read = issue(1'b0, REG_CLUSTER_ENABLE, '0, '0, 0, 0, 2, 1'b1, 32'hFF, 32'hFFFF_FFFF);
    wait_request(tag_read);
    wait_request(tag_write);
    axi_expect(REG_CLUSTER_ENABLE, 32'h5A);

    // byte strobes
    axi_write(REG_SPLIT_THRESHOLD, 32'hFFFF_12FF, 4'b0001);
    axi_expect(REG_SPLIT_THRESHOLD, 32'h0AFF);
    axi_write(REG_SPLIT_THRESHOLD, 32'hFFFF_34FF, 4'b0010);
    axi_expect(REG_SPLIT_THRESHOLD, 32'h34FF);
    axi_write(REG_SPLIT_THRESHOLD, 32'hFFFF_FFFF, 4'b1100);
    axi_expect(REG_SPLIT_THRESHOLD, 32'h34FF);
    axi_write(REG_SPLIT_THRESHOLD, 32'h0000_0000, 4'b0000);
    axi_expect(REG_SPLIT_THRESHOLD, 32'h34FF);
    axi_write(REG_CLUSTER_ENABLE, 32'hFFFF_FF0F, 4'b1110);
    axi_expect(REG_CLUSTER_ENABLE, 32'h5A);
    axi_write(REG_CLUSTER_ENABLE, 32'hFFFF_FFFF, 4'b0001);
    axi_expect(REG_CLUSTER_ENABLE, 32'hFF);

    // read-only and unmapped addresses ignore writes
    axi_write(REG_ID, 32'h0);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_write(REG_PATCH_COUNT, 32'h1234);
    axi_write(REG_BATCH_COUNT, 32'h1234);
    axi_write(REG_CULL_COUNT, 32'h1234);
    axi_write(REG_LOAD + 12'd8, 32'h1234);
    axi_write(REG_CREDIT + 12'd4, 32'h0);
    axi_write(REG_WEIGHT, 32'hFFFF_FFFF);
    axi_write(REG_ERROR, 32'hFFFF_FFFF);
    foreach (unmapped[i]) axi_write(unmapped[i], 32'hFFFF_FFFF);
    axi_expect(REG_ID, ID_VALUE);
    axi_expect(REG_WEIGHT, weight_read_value());
    check_registers();
    foreach (unmapped[i]) axi_expect(unmapped[i], 32'h0);

    // back-to-back accesses with random handshakes while patches flow
    write_threshold(16'h200);
    set_returns(1, 3, 2);
    for (int i = 0; i < 60; i++) push_pair(random_lane(5), random_lane(5), random_below(3));
    for (int i = 0; i < 40; i++) begin
      int kind;
      kind = random_below(4);
      if (kind == 0) void'(issue(1'b1, REG_SPLIT_THRESHOLD, 32'h200, 4'hF, random_below(3), random_below(3), random_below(3), 1'b0, '0, '0));
      else if (kind == 1) void'(issue(1'b1, unmapped[random_below(8)], random_word(), 4'(random_word()), random_below(3), random_below(3), random_below(2), 1'b0, '0, '0));
      else if (kind == 2) void'(issue(1'b0, 12'(4 * random_below(26)), '0, '0, 0, 0, random_below(3), 1'b0, '0, '0));
      else void'(issue(1'b0, REG_ID, '0, '0, 0, 0, random_below(2), 1'b1, ID_VALUE, 32'hFFFF_FFFF));
    end
    while (write_queue.size() != 0 || read_queue.size() != 0 || write_busy || read_busy) step();
    drain();

    // a configuration write is in force from the first cycle of BVALID
    first = batches.size();
    sender_hold = 1'b1;
    sender_release_on_commit = 1'b1;
    push_pair(unsplit_lane(), unsplit_lane());
    push_single(unsplit_lane());
    axi_write(REG_CLUSTER_ENABLE, 32'h04);
    drain();
    for (int b = first; b < batches.size(); b++) begin
      if (batches[b].cluster != 2) fail($sformatf("batch %0d after the enable write went to cluster %0d", b, batches[b].cluster));
    end
    sender_hold = 1'b1;
    sender_release_on_commit = 1'b1;
    push_single(lane_of_cost(700));
    axi_write(REG_SPLIT_THRESHOLD, 32'd699);
    drain();
    sender_hold = 1'b1;
    sender_release_on_commit = 1'b1;
    push_single(lane_of_cost(700));
    axi_write(REG_SPLIT_THRESHOLD, 32'd700);
    drain();
    axi_write(REG_CLUSTER_ENABLE, 32'hFF);
    check_registers();
`ifdef TPR_WB
    weight_register();
`endif
  endtask

  task automatic test_guard();
    logic [31:0] expected_error;
    int cost;
    power_up();
    set_returns(1, 0, 1);
    expected_error = 0;
    for (int k = 0; k < cluster_count; k++) begin
      inject_credit[k] = 1'b1;
      step(6);
      expected_error[8 + k] = 1'b1;
      axi_expect(REG_ERROR, expected_error);
      axi_expect(REG_CREDIT + 12'(4 * k), 32'd32);
    end
    for (int k = 0; k < cluster_count; k++) begin
      inject_done[k] = 10 * k + 1;
      step(6);
      expected_error[k] = 1'b1;
      axi_expect(REG_ERROR, expected_error);
      axi_expect(REG_LOAD + 12'(4 * k), 32'd0);
    end
    axi_write(REG_ERROR, 32'h0000_00F0);
    expected_error = 32'hFF0F;
    axi_expect(REG_ERROR, expected_error);
    axi_write(REG_ERROR, 32'h0);
    axi_expect(REG_ERROR, expected_error);
    axi_write(REG_ERROR, 32'hFFFF_FFFF, 4'b0010);
    expected_error = 32'h000F;
    axi_expect(REG_ERROR, expected_error);
    axi_write(REG_ERROR, 32'hFFFF_0003, 4'b1101);
    expected_error = 32'h000C;
    axi_expect(REG_ERROR, expected_error);
    axi_write(REG_ERROR, 32'h0000_000C);
    axi_expect(REG_ERROR, 32'h0);

    // a completion larger than the load saturates it at zero
    axi_write(REG_CLUSTER_ENABLE, 32'h04);
    hold_done(8'h04);
    push_pair(unsplit_lane(), unsplit_lane());
    wait_delivered(100);
    step(4);
    cost = bench_load[2];
    axi_expect(REG_LOAD + 12'd8, 32'(cost));
    inject_done[2] = 3;
    step(6);
    axi_expect(REG_LOAD + 12'd8, 32'(cost - 3));
    axi_expect(REG_ERROR, 32'h0);
    release_done(8'h04);
    axi_expect(REG_LOAD + 12'd8, 32'd0);
    axi_expect(REG_ERROR, 32'h0000_0004);
    axi_write(REG_ERROR, 32'h4);
    hold_done(8'h00);

    // a stray completion larger than any load, subtracted one edge before, at and one edge after the pick of a
    // batch to that cluster. Before the pick it leaves the batch's cost; at or after it the load saturates at zero.
    hold_done(8'h04);
    for (int offset = -1; offset <= 1; offset++) begin
      int start;
      int first;
      first = batches.size();
      sender_hold = 1'b1;
      push_single(unsplit_lane());
      start = cycle + 4;
      while (cycle < start) step();
      sender_hold = 1'b0;
      while (cycle < start + INTAKE_TO_PICK - 2 + offset) step();
      inject_done[2] = 16'hFFFF;
      wait_delivered(100);
      if (batches[first].intake != start + 2) fail($sformatf("bench: batch taken at edge %0d, planned %0d",
                                                             batches[first].intake, start + 2));
      step(6);
      axi_expect(REG_LOAD + 12'd8, offset < 0 ? 32'(batches[first].cost) : 32'd0);
      axi_expect(REG_ERROR, 32'h0000_0004);
      release_done(8'h04);
      axi_expect(REG_LOAD + 12'd8, 32'd0);
      axi_write(REG_ERROR, 32'h4);
      axi_expect(REG_ERROR, 32'h0);
    end
    hold_done(8'h00);
    axi_write(REG_CLUSTER_ENABLE, 32'hFF);

    error_timing();

    // traffic runs with errors set, and the core reset clears them
    inject_credit[6] = 1'b1;
    inject_done[1] = 5;
    step(6);
    axi_expect(REG_ERROR, 32'h4002);
    for (int i = 0; i < 40; i++) push_pair(random_lane(5), random_lane(5));
    drain();
    check_registers();
    axi_expect(REG_ERROR, 32'h4002);
    core_reset_request = 1'b0;
    step(10);
    core_reset_request = 1'b1;
    while (in_core_reset) step();
    axi_expect(REG_ERROR, 32'h0);
    for (int i = 0; i < 20; i++) push_pair(random_lane(5), random_lane(5));
    drain();
    check_registers();
    axi_expect(REG_ERROR, 32'h0);
  endtask

  // a stray credit sampled at edge a + d against a read accepted, or a W1C committed, at edge a. A read
  // returns the value from before edge a. The W1C acts in the core from cycle a, like a configuration
  // write, and an event in that cycle stays set, so the W1C clears exactly one offset more than the read sees.
  task automatic error_timing();
    int seen [11];
    int kept [11];
    int last_seen;
    int last_cleared;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 11; i++) begin
        int a;
        int tag;
        axi_write(REG_ERROR, 32'hFFFF);
        step(12);
        a = cycle + 24;
        if (a % 2 != 0) a++;
        inject_credit_cycle[3] = a + (i - 8) - 1;
        while (cycle < a - 3) step();
        if (pass == 0) tag = issue(1'b0, REG_ERROR, '0, '0, 0, 0, 0, 1'b0, '0, '0);
        else tag = issue(1'b1, REG_ERROR, 32'h0800, 4'hF, 0, 0, 0, 1'b0, '0, '0);
        wait_request(tag);
        if (request_edge[tag] != a) fail($sformatf("bench: access accepted at edge %0d, planned %0d", request_edge[tag], a));
        if (pass == 0) begin
          seen[i] = int'(request_data[tag][11]);
        end else begin
          logic [31:0] value;
          step(12);
          axi_read(REG_ERROR, value);
          kept[i] = int'(value[11]);
        end
        step(12);
        inject_credit_cycle[3] = -1;
      end
    end
    last_seen = -99;
    last_cleared = -99;
    for (int i = 0; i < 11; i++) begin
      if (seen[i] == 1) last_seen = i - 8;
      if (kept[i] == 0) last_cleared = i - 8;
      if (i > 0 && seen[i] > seen[i - 1]) fail("ERROR read sweep is not monotonic");
      if (i > 0 && kept[i] < kept[i - 1]) fail("ERROR W1C sweep is not monotonic");
    end
    $display("stray credit %0d edges before a read is the last it sees, %0d edges before a W1C the last it clears",
             -last_seen, -last_cleared);
    if (last_seen == -99 || last_seen == 2 || last_cleared == -99 || last_cleared == 2)
      fail("bench: the ERROR sweeps did not cross over");
    else if (last_cleared != last_seen + 1)
      fail($sformatf("a W1C clears error events up to %0d edges after the last one a read sees, 1 expected",
                     last_cleared - last_seen));
    axi_write(REG_ERROR, 32'hFFFF);
    axi_expect(REG_ERROR, 32'h0);
  endtask

  task automatic random_background();
    background_running = 1'b1;
    while (background) begin
      step(20 + random_below(60));
      if (!background) break;
      if (chance(30)) hold_credit(8'(random_word()) & 8'h55);
      else hold_credit(8'h00);
      if (chance(40)) void'(issue(1'b1, REG_CLUSTER_ENABLE, 32'(8'(random_word()) | 8'h81), 4'hF, random_below(3),
                                  random_below(3), random_below(3), 1'b0, '0, '0));
      if (chance(40)) void'(issue(1'b0, 12'(4 * random_below(26)), '0, '0, 0, 0, random_below(3), 1'b0, '0, '0));
`ifdef TPR_WB
      // clusters 0 and 7 are always enabled, so keeping their weights nonzero keeps a cluster eligible
      if (chance(30)) void'(issue(1'b1, REG_WEIGHT, random_word() | 32'h1000_0001, 4'hF, random_below(3), random_below(3),
                                  random_below(3), 1'b0, '0, '0));
      if (chance(5)) void'(issue(1'b1, REG_WEIGHT, 32'h0, 4'hF, 0, 0, 0, 1'b0, '0, '0));
`endif
      void'(issue(1'b0, REG_STATUS, '0, '0, 0, 0, random_below(2), 1'b0, '0, '0));
    end
    hold_credit(8'h00);
    background_running = 1'b0;
  endtask

  task automatic test_random();
    int thresholds [5] = '{16'h200, 40, 900, 16'hFFFF, 8};
    power_up();
    for (int phase = 0; phase < 6; phase++) begin
      int transfers;
      int threshold;
      threshold = thresholds[random_below(5)];
      write_threshold(threshold);
      for (int k = 0; k < cluster_count; k++) begin
        credit_delay[k] = 1 + random_below(6);
        credit_jitter[k] = random_below(5);
        done_delay[k] = 1 + random_below(20);
      end
      order_ready_percent = 40 + random_below(61);
      transfers = threshold < 64 ? 50 : 220;
      for (int i = 0; i < transfers; i++) begin
        int gap;
        gap = chance(20) ? random_below(4) : 0;
        if (chance(70)) push_pair(random_lane(8), random_lane(8), gap);
        else push_single(random_lane(8), gap);
      end
      background = 1'b1;
      fork
        random_background();
      join_none
      wait_sent(8000);
      background = 1'b0;
      while (background_running) step();
      while (write_queue.size() != 0 || read_queue.size() != 0 || write_busy || read_busy) step();
      order_ready_percent = 100;
      drain();
      axi_write(REG_CLUSTER_ENABLE, 32'hFF);
      check_registers();
`ifdef TPR_WB
      weight_probe($sformatf("after random phase %0d", phase));
`endif
    end
  endtask

  task automatic test_reuse();
    power_up();
    set_returns(1, 2, 2);
    write_threshold(0);
    for (int i = 0; i < 120; i++) begin
      case (random_below(4))
        0: push_pair(lane_of_cost(64 + random_below(4000)), lane_of_cost(64 + random_below(4000)));
        1: push_single(lane_of_cost(64 + random_below(4000)));
        2: push_pair(lane_of_cost(9 + random_below(50)), lane_of_cost(64 + random_below(100)));
        default: push_pair(unsplit_lane(), unsplit_lane());
      endcase
    end
    wait_sent(8000);
    drain();
    check_registers();
    write_threshold(3);
    for (int i = 0; i < 60; i++) push_pair(lane_of_cost(9 + random_below(300)), lane_of_cost(9 + random_below(300)));
    drain();
    check_registers();

    // every batch of an eight-way split goes to the one enabled cluster back to back
    write_threshold(100);
    axi_write(REG_CLUSTER_ENABLE, 32'h02);
    for (int i = 0; i < 6; i++) begin
      int first;
      int count;
      first = batches.size();
      count = split_batch_count(3, sub_lanes);
      push_single(lane_of_cost(500 + 50 * i));
      drain();
      if (batches.size() != first + count) begin
        fail($sformatf("an eight-way split gave %0d batches, %0d expected", batches.size() - first, count));
      end else begin
        for (int b = first; b < first + count; b++) begin
          if (batches[b].cluster != 1)
            fail($sformatf("batch %0d of an eight-way split went to cluster %0d, not the only enabled one", b - first,
                           batches[b].cluster));
        end
      end
      axi_expect(REG_CREDIT + 12'd4, 32'd32);
    end
    axi_write(REG_CLUSTER_ENABLE, 32'hFF);
    check_registers();
  endtask


  initial begin
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 32'h1;
    credit_sum = new[CLUSTERS * MAX_CYCLES];
    done_sum = new[CLUSTERS * MAX_CYCLES];
    foreach (credit_sum[i]) credit_sum[i] = 0;
    foreach (done_sum[i]) done_sum[i] = 0;
    enable_cycle.push_back(0);
    enable_value.push_back(8'hFF);
    for (int k = 0; k < cluster_count; k++) begin
      credit_delay[k] = 1;
      credit_jitter[k] = 0;
      credit_hold[k] = 1'b0;
      credit_allow[k] = 0;
      done_delay[k] = 1;
      done_hold[k] = 1'b0;
      batches_received[k] = 0;
      inject_credit[k] = 1'b0;
      inject_done[k] = 0;
      done_once[k] = 1'b0;
      inject_credit_cycle[k] = -1;
    end
    scoreboard_reset();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    started = 1'b1;
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "split": test_split();
      "cull": test_cull();
      "credit": test_credit();
      "order": test_order();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "axi": test_axi();
      "guard": test_guard();
      "random": test_random();
      "reuse": test_reuse();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    wait (started);
    run_test(test_name);
    step(4);
    finish_run();
  end

endmodule
