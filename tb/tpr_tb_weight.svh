  // weighted balancing: WEIGHT as the bench expects it, and the weights in force from each commit

  function automatic int weight_of(logic [31:0] word, int k);
    return int'(word[4*k +: 4]);
  endfunction

  function automatic logic [31:0] weight_read_value();
`ifdef TPR_WB
    return reg_weight;
`else
    return '0;
`endif
  endfunction

  function automatic void weight_in_force(int at_edge);
    weight_cycle.push_back(at_edge);
    weight_value.push_back(reg_weight);
  endfunction

  function automatic logic [31:0] weight_at(int when);
    logic [31:0] value;
    value = WEIGHT_RESET;
    for (int i = 0; i < weight_cycle.size(); i++) begin
      if (weight_cycle[i] <= when) value = weight_value[i];
    end
    return value;
  endfunction

  // the base revision ignores writes to WEIGHT; tpr_wb refuses one that leaves every weight zero
  function automatic void commit_weight(logic [31:0] data, logic [3:0] strb, int at_edge);
`ifdef TPR_WB
    logic [31:0] merged;
    merged = merge_bytes(reg_weight, data, strb);
    if (merged == 0) begin
      expected_bresp = RESP_SLVERR;
      weight_refusals++;
      return;
    end
    reg_weight = merged;
    weight_commits++;
    weight_in_force(at_edge);
`endif
  endfunction

  // weights seen by a pick between edges pick_low and pick_high: a write in force from edge w + 1 holds the picks
  // at w + 1 and w + 2, so a pick at p sees the weights committed up to p - 1. Gives the weights at pick_low,
  // whether they held over the window, and which clusters had a nonzero weight throughout or at some point.
  function automatic void weights_in_window(int pick_low, int pick_high, output int weight [8], output bit steady,
                                            output logic [7:0] all_on, output logic [7:0] any_on);
    logic [31:0] word;
    word = weight_at(pick_low - 1);
    steady = 1'b1;
    for (int k = 0; k < 8; k++) begin
      weight[k] = weight_of(word, k);
      all_on[k] = weight[k] != 0;
      any_on[k] = weight[k] != 0;
    end
    for (int i = 0; i < weight_cycle.size(); i++) begin
      if (weight_cycle[i] >= pick_low && weight_cycle[i] < pick_high) begin
        if (weight_value[i] != word) steady = 1'b0;
        for (int k = 0; k < 8; k++) begin
          all_on[k] &= weight_of(weight_value[i], k) != 0;
          any_on[k] |= weight_of(weight_value[i], k) != 0;
        end
      end
    end
  endfunction

  // access timing

  // a write or read whose address is accepted (a read) or which commits (a write) at edge a
  task automatic planned_access(bit write, logic [11:0] addr, logic [31:0] data, int a, output int tag);
    while (cycle < a - 3) step();
    tag = issue(write, addr, data, 4'hF, 0, 0, 0, 1'b0, '0, '0);
    wait_request(tag);
    if (request_edge[tag] != a)
      fail($sformatf("bench: access to %h took effect at edge %0d, planned %0d", addr, request_edge[tag], a));
  endtask

  task automatic write_weights(logic [31:0] value, logic [3:0] strb = 4'hF);
    axi_write(REG_WEIGHT, value, strb);
  endtask

  function automatic logic [31:0] all_weights(int w);
    logic [31:0] word;
    for (int k = 0; k < 8; k++) word[4*k +: 4] = 4'(w);
    return word;
  endfunction

  // scaled loads at idle: single batches with completions held go exactly where the weighted rule puts them
  // from zero loads, so a scaled load left over on any cluster moves a pick. Cost 9 is the cheapest batch
  // that lane_of_cost makes, and a burst of mixed costs follows to cross the loads at many points.
  task automatic weight_probe(string label);
    int first;
    int threshold;
    if (!(all_delivered() && returns_flushed())) fail($sformatf("bench: probe %s started with work in flight", label));
    for (int k = 0; k < cluster_count; k++) begin
      if (bench_load[k] != 0) fail($sformatf("bench: probe %s started with load %0d at cluster %0d", label, bench_load[k], k));
    end
    first = batches.size();
    threshold = int'(reg_threshold);
    write_threshold(16'hFFFF);
    set_returns(1, 0, 2);
    hold_done(8'hFF);
    require_exact_picks = 1'b1;
    for (int i = 0; i < 8; i++) begin
      push_single(lane_of_cost(9));
      wait_delivered(200);
      step(4);
    end
    for (int i = 0; i < 16; i++) begin
      push_single(lane_of_cost(9 + random_below(1500)));
      wait_delivered(200);
      step(4);
    end
    require_exact_picks = 1'b0;
    release_done(8'hFF);
    hold_done(8'h00);
    drain();
    check_registers();
    axi_expect(REG_ERROR, 32'h0);
    write_threshold(threshold);
    $display("probe %s: %0d batches at weights %h", label, batches.size() - first, reg_weight);
  endtask

  // weight changes

  // Every cluster holds one batch, a batch of cost 1,000 waits at the pick behind CLUSTER_ENABLE 0, and the
  // WEIGHT write commits at edge a with cluster k's completion returned at edge a + k - 3, so completions are
  // registered before the write, arrive with it and arrive during the reload. After the hold the waiting batch
  // is picked, a burst of exact picks runs against the batches whose completions are still held, and the
  // loads must drain to zero at idle.
  task automatic weight_change_waiting(int from_weight, int to_weight);
    int waiting;
    int a;
    int tag;
    write_weights(all_weights(from_weight));
    write_threshold(16'hFFFF);
    hold_done(8'hFF);
    require_exact_picks = 1'b1;
    for (int k = 0; k < cluster_count; k++) begin
      push_single(lane_of_cost(300 + 100 * k));
      wait_delivered(200);
      step(4);
    end
    require_exact_picks = 1'b0;
    axi_write(REG_CLUSTER_ENABLE, 32'h00);
    waiting = batches.size();
    push_single(lane_of_cost(1000));
    wait_sent(200);
    step(20);
    if (batches.size() != waiting + 1 || batches[waiting].first_beat >= 0) fail("bench: the batch did not wait at the pick");

    a = cycle + 30;
    if (a % 2 != 0) a++;
    for (int k = 0; k < 6; k++) done_release_at[k].push_back(a + k - 3 - 1);
    planned_access(1'b1, REG_WEIGHT, all_weights(to_weight), a, tag);
    step(12);
    axi_write(REG_CLUSTER_ENABLE, 32'hFF);
    wait_delivered(200);
    if (batches[waiting].cluster != 0)
      fail($sformatf("weights %0d to %0d: the waiting batch went to cluster %0d, 0 has the least load", from_weight,
                     to_weight, batches[waiting].cluster));

    // clusters 6 and 7 and the waiting batch's cluster still hold work
    require_exact_picks = 1'b1;
    for (int i = 0; i < 16; i++) begin
      push_single(lane_of_cost(100 + random_below(1400)));
      wait_delivered(200);
      step(4);
      if (i % 4 == 3) release_done(8'h3F);
    end
    require_exact_picks = 1'b0;
    release_done(8'hFF);
    hold_done(8'h00);
    drain();
    check_registers();
    axi_expect(REG_ERROR, 32'h0);
    weight_probe($sformatf("after weights %0d to %0d with a batch waiting", from_weight, to_weight));
  endtask

  // A batch that reaches the pick near the commit edge a, from intake edge a + offset: the batch is scaled in C6
  // with the weights before the write and must be scaled again. Its completion is held, and a burst of exact
  // picks follows.
  task automatic weight_change_arrival(int from_weight, int to_weight, int offset);
    int a;
    int tag;
    int first;
    write_weights(all_weights(from_weight));
    hold_done(8'hFF);
    first = batches.size();
    sender_hold = 1'b1;
    push_single(lane_of_cost(1000));
    a = cycle + 30;
    if (a % 2 != 0) a++;
    tag = 0;
    while (tag == 0 || sender_hold) begin
      if (sender_hold && cycle == a + offset - 2) sender_hold = 1'b0;
      if (tag == 0 && cycle == a - 3) tag = issue(1'b1, REG_WEIGHT, all_weights(to_weight), 4'hF, 0, 0, 0, 1'b0, '0, '0);
      step();
    end
    wait_request(tag);
    wait_delivered(200);
    if (request_edge[tag] != a) fail($sformatf("bench: weight write committed at edge %0d, planned %0d", request_edge[tag], a));
    if (patches[patches.size() - 1].intake != a + offset)
      fail($sformatf("bench: batch taken at edge %0d, planned %0d", patches[patches.size() - 1].intake, a + offset));
    require_exact_picks = 1'b1;
    for (int i = 0; i < 12; i++) begin
      push_single(lane_of_cost(100 + random_below(1400)));
      wait_delivered(200);
      step(4);
    end
    require_exact_picks = 1'b0;
    release_done(8'hFF);
    hold_done(8'h00);
    drain();
    check_registers();
    axi_expect(REG_ERROR, 32'h0);
  endtask

  // picks lost to the reload: a stream of single-patch batches, one a cycle, with a write in the middle.
  // A token picked at edge p into an empty table is transferred at p + 4, so the token edges give the picks.
  task automatic weight_hold_length();
    int first;
    int a;
    int tag;
    int lost;
    int gaps;
    write_weights(WEIGHT_RESET);
    set_returns(1, 0, 1);
    first = batches.size();
    for (int i = 0; i < 60; i++) push_single(unsplit_lane());
    a = cycle + 40;
    if (a % 2 != 0) a++;
    planned_access(1'b1, REG_WEIGHT, 32'h2121_2121, a, tag);
    drain();
    lost = 0;
    gaps = 0;
    for (int b = first + 1; b < batches.size(); b++) begin
      int step_edges;
      step_edges = batches[b].token_edge - batches[b - 1].token_edge;
      if (step_edges != 1) begin
        gaps++;
        lost += step_edges - 1;
        $display("weight write committed at edge %0d: no pick for %0d edges before the token of edge %0d", a,
                 step_edges - 1, batches[b].token_edge);
        if (batches[b].token_edge - 4 < a || batches[b].token_edge - 4 > a + 8)
          fail($sformatf("a gap in the picks at edge %0d, away from the weight write at edge %0d", batches[b].token_edge - 4, a));
      end
    end
    if (gaps != 1 || lost != 2)
      fail($sformatf("the weight write held the pick for %0d edges in %0d gaps, 2 edges in one gap expected", lost, gaps));
    write_weights(WEIGHT_RESET);
  endtask

  // the costliest batches at the largest weight: 24 on one cluster with completions held come to a scaled load
  // of 3,528,000 within the 22 bits, and exact picks then run against it
  task automatic weight_costliest();
    write_weights(all_weights(15));
    write_threshold(16'hFFFF);
    hold_done(8'hFF);
    axi_write(REG_CLUSTER_ENABLE, 32'h20);
    for (int i = 0; i < 24; i++) push_pair(costliest_lane(), costliest_lane());
    wait_delivered(1000);
    step(8);
    axi_expect(REG_LOAD + 12'd20, 32'd235200);
    axi_write(REG_CLUSTER_ENABLE, 32'hFF);
    require_exact_picks = 1'b1;
    for (int i = 0; i < 16; i++) begin
      if (i % 2 == 0) push_pair(costliest_lane(), costliest_lane());
      else push_single(lane_of_cost(100 + random_below(4000)));
      wait_delivered(200);
      step(4);
    end
    require_exact_picks = 1'b0;
    check_registers(1'b0);
    release_done(8'hFF);
    hold_done(8'h00);
    drain();
    check_registers();
    axi_expect(REG_ERROR, 32'h0);
    weight_probe("after the costliest batches at weight 15");
  endtask

  // a cluster at weight 0 with the least load takes no batch, and its outstanding work drains
  task automatic weight_zero();
    int first;
    int a;
    int tag;
    write_weights(WEIGHT_RESET);
    hold_done(8'hFF);
    require_exact_picks = 1'b1;
    for (int k = 0; k < cluster_count; k++) begin
      push_single(lane_of_cost(200 + 50 * k));
      wait_delivered(200);
      step(4);
    end
    require_exact_picks = 1'b0;
    a = cycle + 30;
    if (a % 2 != 0) a++;
    done_release_at[0].push_back(a - 1);
    planned_access(1'b1, REG_WEIGHT, 32'h1111_1110, a, tag);
    step(8);
    first = batches.size();
    hold_done(8'hFE);
    for (int i = 0; i < 40; i++) push_pair(unsplit_lane(), unsplit_lane(), i % 3);
    wait_delivered(600);
    for (int b = first; b < batches.size(); b++) begin
      if (batches[b].cluster == 0) fail($sformatf("batch %0d went to cluster 0 at weight 0", b));
    end
    axi_expect(REG_LOAD, 32'h0);
    release_done(8'hFF);
    hold_done(8'h00);
    drain();
    check_registers();
    weight_probe("with cluster 0 at weight 0");
    write_weights(WEIGHT_RESET);
    weight_probe("after cluster 0 returns to weight 1");
  endtask

  // the write that would leave every weight zero is refused, whole or through its byte strobes
  task automatic weight_register();
    int tag_read;
    int tag_write;
    axi_expect(REG_WEIGHT, reg_weight);
    write_weights(32'h0000_0011);
    axi_expect(REG_WEIGHT, 32'h0000_0011);
    write_weights(32'h0000_0000);
    axi_expect(REG_WEIGHT, 32'h0000_0011);
    write_weights(32'h0000_0000, 4'b0001);
    axi_expect(REG_WEIGHT, 32'h0000_0011);
    write_weights(32'hFFFF_11FF, 4'b0010);
    axi_expect(REG_WEIGHT, 32'h0000_1111);
    write_weights(32'h0000_0000, 4'b0001);
    axi_expect(REG_WEIGHT, 32'h0000_1100);
    write_weights(32'hFFFF_00FF, 4'b0010);
    axi_expect(REG_WEIGHT, 32'h0000_1100);
    write_weights(32'hF0E0_D0C0, 4'b1101);
    axi_expect(REG_WEIGHT, 32'hF0E0_11C0);
    write_weights(32'h0000_0000, 4'b0000);
    axi_expect(REG_WEIGHT, 32'hF0E0_11C0);
    write_weights(32'h0000_0000);
    axi_expect(REG_WEIGHT, 32'hF0E0_11C0);

    // read and write at one edge: the read returns the old value
    tag_read = issue(1'b0, REG_WEIGHT, '0, '0, 0, 0, 0, 1'b1, 32'hF0E0_11C0, 32'hFFFF_FFFF);
    tag_write = issue(1'b1, REG_WEIGHT, 32'h8765_4321, 4'hF, 0, 0, 0, 1'b0, '0, '0);
    wait_request(tag_read);
    wait_request(tag_write);
    if (request_edge[tag_read] != request_edge[tag_write]) fail("bench: WEIGHT read and write did not meet at one edge");
    axi_expect(REG_WEIGHT, 32'h8765_4321);
    tag_write = issue(1'b1, REG_WEIGHT, 32'h0, 4'hF, 2, 0, 1, 1'b0, '0, '0);
    tag_read = issue(1'b0, REG_WEIGHT, '0, '0, 0, 0, 2, 1'b1, 32'h8765_4321, 32'hFFFF_FFFF);
    wait_request(tag_read);
    wait_request(tag_write);
    if (weight_refusals < 5) fail($sformatf("bench: %0d refused WEIGHT writes, 5 planned", weight_refusals));
  endtask

  // resets of one domain alone

  // the core reset alone in mid-traffic keeps the weights, takes a WEIGHT write while it is held, and a transfer
  // and a weight write land in the first cycles after it; cluster 3 stays at weight 0 throughout
  task automatic weight_core_reset();
    int received;
    int a;
    int tag;
    write_weights(32'h4321_0321);
    received = batches_received[3];
    set_returns(2, 3, 4);
    order_ready_percent = 85;
    feed_kind = 1;
    feed_pause = 1'b0;
    feeding = 1'b1;
    fork
      feeder();
    join_none
    step(200);
    core_reset_request = 1'b0;
    step(12);
    axi_expect(REG_WEIGHT, 32'h4321_0321);
    write_weights(32'h1423_0123);
    axi_expect(REG_WEIGHT, 32'h1423_0123);
    feed_pause = 1'b1;
    step(2);
    send_queue.delete();
    send_active = 1'b0;
    push_pair(unsplit_lane(), unsplit_lane());
    core_reset_request = 1'b1;
    step(1);
    a = core_m + 4;
    if (a % 2 != 0) a++;
    planned_access(1'b1, REG_WEIGHT, 32'h1423_0223, a, tag);
    while (in_core_reset) step();
    step(1);
    if (first_accept_after_reset != core_m + 3)
      fail($sformatf("first transfer after the core reset at edge %0d, expected %0d", first_accept_after_reset, core_m + 3));
    feed_pause = 1'b0;
    step(300);
    feeding = 1'b0;
    drain();
    check_registers();
    if (batches_received[3] != received) fail("cluster 3 at weight 0 got a batch across the core reset");
    axi_expect(REG_WEIGHT, 32'h1423_0223);
    axi_expect(REG_ERROR, 32'h0);
    weight_probe("after the core reset");
  endtask

  // the AXI4-Lite reset alone in mid-traffic keeps the weights; the first address after it reads WEIGHT, and the
  // next access writes it; then both resets together restore every weight to 1
  task automatic weight_axi_reset();
    int received;
    int tag;
    write_weights(32'h4321_0321);
    received = batches_received[3];
    set_returns(2, 2, 3);
    order_ready_percent = 90;
    feed_kind = 2;
    feed_pause = 1'b0;
    feeding = 1'b1;
    fork
      feeder();
    join_none
    step(200);
    axi_reset_request = 1'b0;
    step(40);
    axi_reset_request = 1'b1;
    tag = issue(1'b0, REG_WEIGHT, '0, '0, 0, 0, 0, 1'b0, '0, '0);
    wait_request(tag);
    if (request_edge[tag] != axi_reset_high_edge + 4)
      fail($sformatf("first address after the AXI4-Lite reset accepted at edge %0d, expected %0d", request_edge[tag],
                     axi_reset_high_edge + 4));
    if (request_data[tag] !== 32'h4321_0321) fail($sformatf("WEIGHT %h after the AXI4-Lite reset", request_data[tag]));
    step(200);
    if (batches_received[3] != received) fail("cluster 3 at weight 0 got a batch across the AXI4-Lite reset");
    write_weights(32'h4321_1321);
    step(200);
    feeding = 1'b0;
    drain();
    check_registers();
    axi_expect(REG_ERROR, 32'h0);
    weight_probe("after the AXI4-Lite reset");

    core_reset_request = 1'b0;
    step(4);
    axi_reset_request = 1'b0;
    step(20);
    axi_reset_request = 1'b1;
    step(6);
    axi_expect(REG_WEIGHT, WEIGHT_RESET);
    core_reset_request = 1'b1;
    while (in_core_reset) step();
    weight_probe("after both resets");
  endtask

  // sustained workload at unequal weights: each cluster's share of the cost picked follows 1/weight
  task automatic weight_share();
    int window_start;
    int start_count;
    int first;
    longint cost [8];
    longint total;
    real inverse_sum;
    real share [8];
    write_weights(32'h6432_6432);
    set_returns(1, 0, 1);
    order_ready_percent = 100;
    feed_kind = 0;
    feed_pause = 1'b0;
    feeding = 1'b1;
    fork
      feeder();
    join_none
    step(300);
    window_start = cycle;
    start_count = accepted_patches;
    first = batches.size();
    ready_low_cycles = 0;
    require_ready = 1'b1;
    step(4000);
    require_ready = 1'b0;
    $display("FIGURE weighted_unsplit_patches_per_kcycle %0d", ((accepted_patches - start_count) * 1000) / 4000);
    if (ready_low_cycles != 0) fail($sformatf("in_ready was low in %0d cycles of the weighted window", ready_low_cycles));
    feeding = 1'b0;
    step(2);
    drain();
    check_registers();
    total = 0;
    inverse_sum = 0.0;
    for (int k = 0; k < cluster_count; k++) begin
      cost[k] = 0;
      inverse_sum += 1.0 / real'(weight_of(reg_weight, k));
    end
    for (int b = first; b < batches.size(); b++) begin
      if (batches[b].intake >= window_start && batches[b].intake < window_start + 4000) begin
        cost[batches[b].cluster] += batches[b].cost;
        total += batches[b].cost;
      end
    end

    // shares are held to a band around 1/weight and to their order by weight, because the pick balances only
    // to within a batch
    for (int k = 0; k < cluster_count; k++) begin
      real ideal;
      share[k] = real'(cost[k]) / real'(total);
      ideal = (1.0 / real'(weight_of(reg_weight, k))) / inverse_sum;
      $display("cluster %0d at weight %0d: %0.3f of the cost, %0.3f by 1/weight", k, weight_of(reg_weight, k), share[k],
               ideal);
      if (share[k] < 0.6 * ideal || share[k] > 1.5 * ideal)
        fail($sformatf("cluster %0d at weight %0d took %0.3f of the cost, 1/weight gives %0.3f", k,
                       weight_of(reg_weight, k), share[k], ideal));
    end
    for (int j = 0; j < cluster_count; j++) begin
      for (int k = 0; k < cluster_count; k++) begin
        if (weight_of(reg_weight, j) < weight_of(reg_weight, k) && share[j] <= share[k])
          fail($sformatf("cluster %0d at weight %0d took %0.3f of the cost, no more than cluster %0d at weight %0d (%0.3f)",
                         j, weight_of(reg_weight, j), share[j], k, weight_of(reg_weight, k), share[k]));
      end
    end
    weight_probe("after the weighted workload");
    write_weights(WEIGHT_RESET);
  endtask

  // the weight-change cases, from a power-up of their own
  task automatic weight_changes();
    power_up();
    set_returns(1, 0, 2);
    weight_register();
    write_weights(WEIGHT_RESET);
    weight_probe("at reset weights");
    weight_change_waiting(15, 1);
    weight_change_waiting(1, 15);
    for (int offset = -9; offset <= 1; offset++) begin
      weight_change_arrival(1, 15, offset);
      weight_change_arrival(15, 1, offset);
    end
    write_weights(WEIGHT_RESET);
    write_threshold(16'h200);
    weight_probe("after the arrival sweep");
    weight_costliest();
    weight_zero();
    weight_hold_length();
    write_weights(WEIGHT_RESET);
    axi_expect(REG_ERROR, 32'h0);
    $display("weight: %0d WEIGHT writes in force, %0d refused", weight_commits, weight_refusals);
  endtask

  // scaled load above 22 bits

  // a fractional-even quad with every factor 64.0, cost 4,900
  function automatic lane_t largest_factor_lane();
    return make_lane(2'd1, 2'd3, {6{16'h5400}});
  endfunction

  // Completions are held while one cluster takes 11 pairs of cost 9,800 and another 29, which the unscaled
  // loads hold with room to spare. Weight 15 on the second cluster then scales its load to 4,263,000, above
  // 2^22 - 1, and every small batch after the reload must still go to the first cluster.
  task automatic weight_wrap();
    int light;
    int heavy;
    int light_load;
    int heavy_load;
    int first;
    int accepted;
    logic [31:0] weights;
    light = 2;
    heavy = 5;
    light_load = 107800;
    heavy_load = 284200;
    power_up();
    set_returns(1, 0, 1);
    axi_expect(REG_WEIGHT, WEIGHT_RESET);
    write_threshold(16'hFFFF);
    hold_done(8'(1 << light) | 8'(1 << heavy));

    // unscaled loads on two clusters
    axi_write(REG_CLUSTER_ENABLE, 32'(1 << light));
    for (int i = 0; i < 11; i++) push_pair(largest_factor_lane(), largest_factor_lane());
    wait_delivered(1000);
    step(8);
    axi_expect(REG_LOAD + 12'(4 * light), 32'(light_load));
    axi_write(REG_CLUSTER_ENABLE, 32'(1 << heavy));
    for (int i = 0; i < 29; i++) push_pair(largest_factor_lane(), largest_factor_lane());
    wait_delivered(1000);
    step(8);
    axi_expect(REG_LOAD + 12'(4 * heavy), 32'(heavy_load));
    axi_expect(REG_LOAD + 12'(4 * light), 32'(light_load));

    // weight 15 on the heavy cluster
    weights = WEIGHT_RESET;
    weights[4*heavy +: 4] = 4'd15;
    accepted = weight_commits;
    write_weights(weights);
    if (weight_commits != accepted + 1) fail($sformatf("bench: WEIGHT write of %h was not taken", weights));
    axi_expect(REG_WEIGHT, weights);
    step(8);

    // small batches after the reload
    axi_write(REG_CLUSTER_ENABLE, 32'((1 << light) | (1 << heavy)));
    first = batches.size();
    require_exact_picks = 1'b1;
    for (int i = 0; i < 4; i++) push_single(lane_of_cost(40 + 20 * i), 10);
    wait_delivered(400);
    require_exact_picks = 1'b0;
    if (batches.size() != first + 4) fail($sformatf("bench: %0d small batches formed, 4 planned", batches.size() - first));
    for (int b = first; b < batches.size(); b++) begin
      if (batches[b].cluster != light)
        fail($sformatf("batch %0d (cost %0d) went to cluster %0d, cluster %0d at load %0d and weight 1 is below cluster %0d at load %0d and weight 15",
                       b, batches[b].cost, batches[b].cluster, light, light_load, heavy, heavy_load));
    end

    release_done(8'hFF);
    hold_done(8'h00);
    drain();
    check_registers();
    axi_expect(REG_ERROR, 32'h0);
    weight_probe("after a scaled load above 22 bits");
    write_weights(WEIGHT_RESET);
  endtask
