module tpr_axil_regs
  import tpr_pkg::*;
(
  input  logic                               axi_clk,
  input  logic                               axil_rst_n,
  input  logic                               s_axil_aresetn,
  input  logic                               core_rst_n,

  input  logic                               s_axil_awvalid,
  output logic                               s_axil_awready,
  input  logic [11:0]                        s_axil_awaddr,
  input  logic                               s_axil_wvalid,
  output logic                               s_axil_wready,
  // no register of the base revision holds bits above 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                        s_axil_wdata,
  input  logic [3:0]                         s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               s_axil_bvalid,
  input  logic                               s_axil_bready,
  output logic [1:0]                         s_axil_bresp,
  input  logic                               s_axil_arvalid,
  output logic                               s_axil_arready,
  input  logic [11:0]                        s_axil_araddr,
  output logic                               s_axil_rvalid,
  input  logic                               s_axil_rready,
  output logic [31:0]                        s_axil_rdata,
  output logic [1:0]                         s_axil_rresp,

  output logic [CLUSTERS-1:0]                cfg_cluster_enable,
  output logic [COST_W-1:0]                  cfg_split_threshold,
  // the weighted revision's ports stand under its define, so that the base revision's netlist is unchanged
`ifdef TPR_WB
  output logic [CLUSTERS-1:0][WEIGHT_W-1:0]  cfg_weight,
  output logic                               weight_reload,
`endif
  output logic                               error_clear_valid,
  output logic [2*CLUSTERS-1:0]              error_clear,

  input  logic [1:0]                         status,
  input  logic [2*CLUSTERS-1:0]              error,
  input  logic [31:0]                        patch_count,
  input  logic [31:0]                        batch_count,
  input  logic [31:0]                        cull_count,
  input  logic [CLUSTERS-1:0][LOAD_W-1:0]    load,
  input  logic [CLUSTERS-1:0][CREDIT_W-1:0]  credit
);

  localparam logic [31:0] BLOCK_ID = 32'h5450_0001;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CLUSTER_ENABLE = 12'h008;
  localparam logic [11:0] ADDRESS_SPLIT_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDRESS_ERROR = 12'h010;
  localparam logic [11:0] ADDRESS_PATCH_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_BATCH_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_CULL_COUNT = 12'h01C;
  localparam logic [11:0] ADDRESS_LOAD = 12'h020;
  localparam logic [11:0] ADDRESS_CREDIT = 12'h040;
  localparam logic [11:0] ADDRESS_WEIGHT = 12'h060;

  // WEIGHT is the only register wider than 16 bits
  localparam int DATA_W = WEIGHTED ? 32 : 16;
  localparam int STROBE_W = DATA_W / 8;

  // every response is OKAY but that of a refused weight write
  if (!WEIGHTED) begin : g_okay
    assign s_axil_bresp = 2'b00;
  end
  assign s_axil_rresp = 2'b00;

  // write channels
  logic                aw_held;
  logic                w_held;
  logic [11:0]         aw_address;
  logic [DATA_W-1:0]   w_data;
  logic [STROBE_W-1:0] w_strobe;
  logic                aw_accept;
  logic                w_accept;
  logic                aw_have;
  logic                w_have;
  logic                write_commit;
  logic                aw_held_next;
  logic                w_held_next;
  logic                bvalid_next;

  assign aw_accept = s_axil_awvalid && s_axil_awready;
  assign w_accept = s_axil_wvalid && s_axil_wready;
  assign aw_have = aw_held || aw_accept;
  assign w_have = w_held || w_accept;
  assign write_commit = aw_have && w_have;
  assign aw_held_next = aw_have && !write_commit;
  assign w_held_next = w_have && !write_commit;
  assign bvalid_next = write_commit || (s_axil_bvalid && !s_axil_bready);

  // The channel registers clear at every edge that samples the reset pin low, as well as on its registered
  // copy, so that every valid and ready output is low after the first edge that samples the reset.
  logic channel_rst_n;

  assign channel_rst_n = axil_rst_n && s_axil_aresetn;

  always_ff @(posedge axi_clk) begin
    if (!channel_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_bvalid <= bvalid_next;
      s_axil_awready <= !aw_held_next && !bvalid_next;
      s_axil_wready <= !w_held_next && !bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      aw_address <= s_axil_awaddr;
    end
    if (w_accept) begin
      w_data <= s_axil_wdata[DATA_W-1:0];
      w_strobe <= s_axil_wstrb[STROBE_W-1:0];
    end
  end

  // write decode
  logic [11:0]         write_address;
  logic [DATA_W-1:0]   write_data;
  logic [STROBE_W-1:0] write_strobe;
  logic [DATA_W-1:0]   write_mask;

  assign write_address = aw_held ? aw_address : s_axil_awaddr;
  assign write_data = w_held ? w_data : s_axil_wdata[DATA_W-1:0];
  assign write_strobe = w_held ? w_strobe : s_axil_wstrb[STROBE_W-1:0];

  if (WEIGHTED) begin : g_word_mask
    assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  end else begin : g_half_mask
    assign write_mask = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};
  end

  // configuration
  // only a reset of both domains at once restores the configuration, so that neither reset alone
  // changes what the other domain runs with
  logic [CLUSTERS-1:0] enable_written;
  logic [COST_W-1:0]   threshold_written;

  assign enable_written = (cfg_cluster_enable & ~write_mask[CLUSTERS-1:0])
                          | (write_data[CLUSTERS-1:0] & write_mask[CLUSTERS-1:0]);
  assign threshold_written = (cfg_split_threshold & ~write_mask[COST_W-1:0])
                             | (write_data[COST_W-1:0] & write_mask[COST_W-1:0]);

  always_ff @(posedge axi_clk) begin
    if (!axil_rst_n && !core_rst_n) begin
      cfg_cluster_enable <= '1;
      cfg_split_threshold <= COST_W'(16'h0200);
    end else if (write_commit) begin
      if (write_address == ADDRESS_CLUSTER_ENABLE) begin
        cfg_cluster_enable <= enable_written;
      end
      if (write_address == ADDRESS_SPLIT_THRESHOLD) begin
        cfg_split_threshold <= threshold_written;
      end
    end
  end

  // error clear, one axi_clk cycle long
  always_ff @(posedge axi_clk) begin
    if (!axil_rst_n) begin
      error_clear_valid <= 1'b0;
    end else begin
      error_clear_valid <= write_commit && write_address == ADDRESS_ERROR;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_commit && write_address == ADDRESS_ERROR) begin
      error_clear <= write_data[2*CLUSTERS-1:0] & write_mask[2*CLUSTERS-1:0];
    end
  end

  // cluster weights
  if (WEIGHTED) begin : g_weight
    logic [CLUSTERS*WEIGHT_W-1:0] weight;
    logic                         reload_request;
    logic [CLUSTERS*WEIGHT_W-1:0] weight_written;
    logic                         weight_write;
    logic                         weight_refused;

    assign weight_written = (weight & ~write_mask) | (write_data & write_mask);
    assign weight_write = write_commit && write_address == ADDRESS_WEIGHT;
    assign weight_refused = weight_written == '0;

`ifdef TPR_WB
    assign cfg_weight = weight;
    assign weight_reload = reload_request;
`endif

    always_ff @(posedge axi_clk) begin
      if (!axil_rst_n && !core_rst_n) begin
        weight <= {CLUSTERS{WEIGHT_W'(1)}};
      end else if (weight_write && !weight_refused) begin
        weight <= weight_written;
      end
    end

    // The reload request is high for one axi_clk cycle, two clk cycles. A reset that restores the weights
    // needs no reload, because it holds the core in reset, which clears every load.
    always_ff @(posedge axi_clk) begin
      if (!axil_rst_n) begin
        reload_request <= 1'b0;
        s_axil_bresp <= 2'b00;
      end else begin
        reload_request <= weight_write && !weight_refused;
        if (write_commit) begin
          s_axil_bresp <= weight_write && weight_refused ? 2'b10 : 2'b00;
        end
      end
    end
  end

  // read channel
  logic        ar_accept;
  logic        rvalid_next;
  logic [31:0] read_data;

  assign ar_accept = s_axil_arvalid && s_axil_arready;
  assign rvalid_next = ar_accept || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge axi_clk) begin
    if (!channel_rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_rvalid <= rvalid_next;
      s_axil_arready <= !rvalid_next;
    end
  end

  always_comb begin
    read_data = '0;
    case (s_axil_araddr)
      ADDRESS_ID: read_data = BLOCK_ID;
      ADDRESS_STATUS: read_data = 32'(status);
      ADDRESS_CLUSTER_ENABLE: read_data = 32'(cfg_cluster_enable);
      ADDRESS_SPLIT_THRESHOLD: read_data = 32'(cfg_split_threshold);
      ADDRESS_ERROR: read_data = 32'(error);
      ADDRESS_PATCH_COUNT: read_data = patch_count;
      ADDRESS_BATCH_COUNT: read_data = batch_count;
      ADDRESS_CULL_COUNT: read_data = cull_count;
      default: begin
        for (int k = 0; k < CLUSTERS; k++) begin
          if (s_axil_araddr == ADDRESS_LOAD + 12'(4 * k)) begin
            read_data = 32'(load[k]);
          end
          if (s_axil_araddr == ADDRESS_CREDIT + 12'(4 * k)) begin
            read_data = 32'(credit[k]);
          end
        end
      end
    endcase
  end

  if (WEIGHTED) begin : g_weight_read
    always_ff @(posedge axi_clk) begin
      if (ar_accept) begin
        s_axil_rdata <= s_axil_araddr == ADDRESS_WEIGHT ? 32'(g_weight.weight) : read_data;
      end
    end
  end else begin : g_read
    always_ff @(posedge axi_clk) begin
      if (ar_accept) begin
        s_axil_rdata <= read_data;
      end
    end
  end

endmodule
