package tpr_tb_pkg;

  localparam int CLUSTERS = 8;
  localparam int SUB_LANES_MIN = 2;
  localparam int SUB_LANES_MAX = 4;
  localparam int INIT_CREDIT = 32;
  localparam int SLOTS = 512;
  localparam int ORDER_DEPTH = 2048;
  localparam int LATENCY_LIMIT = 14;
  localparam int INTAKE_TO_PICK = 6;
  localparam int PICK_TO_BEAT = 4;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CLUSTER_ENABLE = 12'h008;
  localparam logic [11:0] REG_SPLIT_THRESHOLD = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_PATCH_COUNT = 12'h014;
  localparam logic [11:0] REG_BATCH_COUNT = 12'h018;
  localparam logic [11:0] REG_CULL_COUNT = 12'h01C;
  localparam logic [11:0] REG_LOAD = 12'h020;
  localparam logic [11:0] REG_CREDIT = 12'h040;
  localparam logic [11:0] REG_WEIGHT = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h5450_0001;
  localparam logic [31:0] ENABLE_RESET = 32'h0000_00FF;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0200;
  localparam logic [31:0] WEIGHT_RESET = 32'h1111_1111;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct packed {
    logic [15:0] id;
    logic [1:0] domain;
    logic [1:0] partition;
    logic [95:0] factors;
    logic [127:0] constants;
  } lane_t;

  // fp16 classes
  function automatic bit fp16_is_nan(logic [15:0] h);
    return h[14:10] == 5'h1F && h[9:0] != 0;
  endfunction

  function automatic bit fp16_is_zero(logic [15:0] h);
    return h[14:0] == 0;
  endfunction

  function automatic bit fp16_culls(logic [15:0] h);
    return fp16_is_zero(h) || h[15] || fp16_is_nan(h);
  endfunction

  // limited value in units of 1/1024, from 1024 (1.0) to 65536 (64.0)
  function automatic int fp16_limited(logic [15:0] h);
    int exponent;
    int mantissa;
    if (fp16_culls(h)) return 1024;
    exponent = h[14:10];
    mantissa = h[9:0];
    if (exponent == 31) return 65536;
    if (exponent < 15) return 1024;
    if (exponent > 21) return 65536;
    if (exponent == 21 && mantissa != 0) return 65536;
    return (1024 + mantissa) << (exponent - 15);
  endfunction

  function automatic int round_factor(int limited, logic [1:0] partition);
    int value;
    int power;
    value = (limited + 1023) >> 10;
    case (partition)
      2'd0: return value;
      2'd1: begin
        power = 1;
        while (power < value) power = power * 2;
        return power;
      end
      2'd2: begin
        if (value > 63) value = 63;
        return (value % 2 == 1) ? value : value + 1;
      end
      default: return (value % 2 == 0) ? value : value + 1;
    endcase
  endfunction

  function automatic bit factor_used(logic [1:0] domain, int f);
    case (domain)
      2'd0: return f == 0 || f == 1 || f == 2 || f == 4;
      2'd1: return 1'b1;
      2'd2: return f == 0 || f == 1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit factor_outer_used(logic [1:0] domain, int f);
    return f < 4 && factor_used(domain, f);
  endfunction

  function automatic bit patch_culled(logic [1:0] domain, logic [95:0] factors);
    if (domain == 2'd3) return 1'b1;
    for (int f = 0; f < 4; f++) begin
      if (factor_outer_used(domain, f) && fp16_culls(factors[16*f +: 16])) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [41:0] processed_factors(logic [1:0] domain, logic [1:0] partition,
                                                     logic [95:0] factors);
    logic [41:0] result;
    int value;
    result = '0;
    for (int f = 0; f < 6; f++) begin
      if (factor_used(domain, f)) value = round_factor(fp16_limited(factors[16*f +: 16]), partition);
      else value = 1;
      result[7*f +: 7] = 7'(value);
    end
    return result;
  endfunction

  function automatic int patch_cost(logic [1:0] domain, logic [1:0] partition, logic [41:0] processed);
    int o [4];
    int i [2];
    int product;
    int weight;
    for (int f = 0; f < 4; f++) o[f] = int'(processed[7*f +: 7]);
    for (int f = 0; f < 2; f++) i[f] = int'(processed[7*(f+4) +: 7]);
    case (domain)
      2'd0: begin
        product = i[0] * i[0] + o[0] + o[1] + o[2];
        weight = partition < 2 ? 6 : 7;
      end
      2'd1: begin
        product = i[0] * i[1] + o[0] + o[1] + o[2] + o[3];
        weight = partition < 2 ? 8 : 9;
      end
      default: begin
        product = o[0] * o[1] + o[0];
        weight = partition < 2 ? 8 : 9;
      end
    endcase
    return ((product * weight) >> 3) + 4;
  endfunction

  function automatic int split_level(int cost, int threshold);
    if (cost <= threshold) return 0;
    for (int s = 1; s <= 6; s++) begin
      if ((cost >> s) <= threshold) return s;
    end
    return 6;
  endfunction

  // batch rules
  function automatic int split_batch_count(int split_log2, int sub_lanes);
    return ((1 << split_log2) + sub_lanes - 1) / sub_lanes;
  endfunction

  function automatic int split_batch_items(int split_log2, int first, int sub_lanes);
    int count;
    count = 1 << split_log2;
    return (count - first) < sub_lanes ? (count - first) : sub_lanes;
  endfunction

  function automatic int batch_beats(bit split, int items);
    return split ? items + 1 : 2 * items;
  endfunction

  function automatic int batch_words(bit split, int items);
    return split ? 2 + (items + 3) / 4 : 2 * items;
  endfunction

  // smallest split level whose first batch fills every sub-patch lane
  function automatic int full_batch_level(int sub_lanes);
    int s;
    s = 1;
    while ((1 << s) < sub_lanes) s++;
    return s;
  endfunction

  // sub-range of sub-patch j at split level s, {u0, u1, v0, v1}
  function automatic logic [27:0] sub_range(int s, int j);
    int su;
    int sv;
    int ju;
    int jv;
    int u0;
    int v0;
    su = (s + 1) / 2;
    sv = s / 2;
    ju = j % (1 << su);
    jv = j >> su;
    u0 = ju * (64 >> su);
    v0 = jv * (64 >> sv);
    return {7'(u0), 7'(u0 + (64 >> su)), 7'(v0), 7'(v0 + (64 >> sv))};
  endfunction

  function automatic logic [143:0] descriptor_beat(bit reuse, bit first, bit last, bit split, int j, int s,
                                                    int item_cost, lane_t lane, int slot,
                                                    logic [41:0] processed);
    logic [27:0] range;
    range = split ? sub_range(s, j) : {7'd0, 7'd64, 7'd0, 7'd64};
    return {2'b01, reuse, 1'b0, first, last, split, 6'(j), 3'(s), range, 16'(item_cost), lane.id,
            lane.domain, lane.partition, 9'(slot), 13'd0, processed};
  endfunction

  function automatic logic [143:0] constants_beat(bit last, logic [127:0] constants);
    return {2'b10, 1'b0, last, 12'd0, constants};
  endfunction

  function automatic logic [31:0] order_token(bit split, bit last, bit first, int items, int cluster,
                                               logic [15:0] id);
    return {7'd0, split, last, first, 3'(items), 3'(cluster), id};
  endfunction

  // fp16 encodings for stimulus
  function automatic logic [15:0] fp16_integer(int n);
    int k;
    k = 0;
    while ((n >> (k + 1)) != 0) k++;
    return {1'b0, 5'(k + 15), 10'(((n << 10) >> k) - 1024)};
  endfunction

  function automatic logic [15:0] fp16_quarters(int quarters);
    int k;
    int scaled;
    k = 0;
    while ((quarters >> (k + 1)) != 0) k++;
    scaled = (quarters << 10) >> k;
    return {1'b0, 5'(k + 13), 10'(scaled - 1024)};
  endfunction

  function automatic string field_diff(logic [143:0] seen, logic [143:0] expected);
    string text;
    text = "";
    if (seen[143:142] != expected[143:142]) text = {text, $sformatf(" type %b/%b", seen[143:142], expected[143:142])};
    if (seen[141] != expected[141]) text = {text, $sformatf(" reuse %0d/%0d", seen[141], expected[141])};
    if (seen[140] != expected[140]) text = {text, $sformatf(" last %0d/%0d", seen[140], expected[140])};
    if (expected[143:142] == 2'b01) begin
      if (seen[139:137] != expected[139:137]) text = {text, $sformatf(" first/last/split %b/%b", seen[139:137], expected[139:137])};
      if (seen[136:131] != expected[136:131]) text = {text, $sformatf(" j %0d/%0d", seen[136:131], expected[136:131])};
      if (seen[130:128] != expected[130:128]) text = {text, $sformatf(" s %0d/%0d", seen[130:128], expected[130:128])};
      if (seen[127:100] != expected[127:100]) text = {text, $sformatf(" uv %h/%h", seen[127:100], expected[127:100])};
      if (seen[99:84] != expected[99:84]) text = {text, $sformatf(" cost %0d/%0d", seen[99:84], expected[99:84])};
      if (seen[83:68] != expected[83:68]) text = {text, $sformatf(" id %h/%h", seen[83:68], expected[83:68])};
      if (seen[67:64] != expected[67:64]) text = {text, $sformatf(" domain/part %h/%h", seen[67:64], expected[67:64])};
      if (seen[63:55] != expected[63:55]) text = {text, $sformatf(" slot %0d/%0d", seen[63:55], expected[63:55])};
      if (seen[54:42] != expected[54:42]) text = {text, $sformatf(" pad %h/%h", seen[54:42], expected[54:42])};
      if (seen[41:0] != expected[41:0]) text = {text, $sformatf(" factors %h/%h", seen[41:0], expected[41:0])};
    end else begin
      if (seen[139:128] != expected[139:128]) text = {text, $sformatf(" pad %h/%h", seen[139:128], expected[139:128])};
      if (seen[127:0] != expected[127:0]) text = {text, $sformatf(" constants %h/%h", seen[127:0], expected[127:0])};
    end
    return text;
  endfunction

endpackage
