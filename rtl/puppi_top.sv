// gannet-puppi top level

module puppi_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic        rgn0_valid,
  input  logic        rgn0_last,
  input  logic [63:0] rgn0_data,
  output logic        rgn0_ready,

  input  logic        rgn1_valid,
  input  logic        rgn1_last,
  input  logic [63:0] rgn1_data,
  output logic        rgn1_ready,

  input  logic        rgn2_valid,
  input  logic        rgn2_last,
  input  logic [63:0] rgn2_data,
  output logic        rgn2_ready,

  input  logic        rgn3_valid,
  input  logic        rgn3_last,
  input  logic [63:0] rgn3_data,
  output logic        rgn3_ready,

  input  logic        rgn4_valid,
  input  logic        rgn4_last,
  input  logic [63:0] rgn4_data,
  output logic        rgn4_ready,

  input  logic        rgn5_valid,
  input  logic        rgn5_last,
  input  logic [63:0] rgn5_data,
  output logic        rgn5_ready,

  input  logic        vtx_valid,
  input  logic [63:0] vtx_data,
  output logic        vtx_ready,

  output logic        out0_valid,
  output logic        out0_last,
  output logic [63:0] out0_data,
  input  logic        out0_ready,

  output logic        out1_valid,
  output logic        out1_last,
  output logic [63:0] out1_data,
  input  logic        out1_ready,

  output logic        out2_valid,
  output logic        out2_last,
  output logic [63:0] out2_data,
  input  logic        out2_ready,

  output logic        out3_valid,
  output logic        out3_last,
  output logic [63:0] out3_data,
  input  logic        out3_ready,

  output logic        out4_valid,
  output logic        out4_last,
  output logic [63:0] out4_data,
  input  logic        out4_ready,

  output logic        out5_valid,
  output logic        out5_last,
  output logic [63:0] out5_data,
  input  logic        out5_ready,

  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata
);

  logic             core_rst_n;
  logic [5:0]       west_rst_n;
  logic             north_rst_n;
  logic             east_rst_n;
  logic             ingress_rst_n;
  logic             vertex_rst_n;
  logic             distributor_rst_n;
  logic             egress_rst_n;
  logic             csr_core_rst_n;
  logic             csr_sync_rst_n;

  logic [5:0]       rgn_valid;
  logic [5:0]       rgn_last;
  logic [5:0][63:0] rgn_data;
  logic [5:0]       rgn_ready;
  logic [5:0]       out_valid;
  logic [5:0]       out_last;
  logic [5:0][63:0] out_data;
  logic [5:0]       out_ready;

  logic [5:0]       link_valid;
  logic [5:0]       link_last;
  logic [5:0][63:0] link_data;
  logic [5:0]       link_ready;
  logic             vertex_valid;
  logic [63:0]      vertex_data;
  logic             vertex_ready;

  logic [5:0]       word_valid;
  logic [5:0]       word_last;
  logic [5:0]       word_lower;
  logic [5:0]       word_upper;
  logic [5:0][63:0] word_data;
  logic [5:0]       own_taken;
  logic [5:0]       lower_taken;
  logic [5:0]       upper_taken;
  logic [5:0]       link_drop;
  logic             vtx_drop;

  // Engine streams at the top units
  logic [5:0]       in_valid;
  logic [5:0]       in_last;
  logic [5:0][63:0] in_data;
  logic [5:0]       in_ready;
  logic [5:0]       halo_valid;
  logic [5:0]       halo_last;
  logic [5:0][63:0] halo_data;
  logic [5:0]       halo_ready;
  logic [5:0]       result_valid;
  logic [5:0]       result_last;
  logic [5:0][63:0] result_data;
  logic [5:0]       result_ready;
  logic [5:0]       cfg_valid;
  logic             cfg_write;
  logic [9:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [5:0][31:0] cfg_rdata;
  logic [5:0]       cfg_ack;

  // Engine streams at the engine pins
  logic [5:0]       engine_rst_n;
  logic [5:0]       engine_in_valid;
  logic [5:0]       engine_in_last;
  logic [5:0][63:0] engine_in_data;
  logic [5:0]       engine_in_ready;
  logic [5:0]       engine_halo_valid;
  logic [5:0]       engine_halo_last;
  logic [5:0][63:0] engine_halo_data;
  logic [5:0]       engine_halo_ready;
  logic [5:0]       engine_out_valid;
  logic [5:0]       engine_out_last;
  logic [5:0][63:0] engine_out_data;
  logic [5:0]       engine_out_ready;
  logic [5:0]       engine_cfg_valid;
  logic [5:0]       engine_cfg_write;
  logic [5:0][9:0]  engine_cfg_addr;
  logic [5:0][31:0] engine_cfg_wdata;
  logic [5:0][31:0] engine_cfg_rdata;
  logic [5:0]       engine_cfg_ack;
  logic [6:0][7:0]  scan_chain;

  // Reset synchronizers
  puppi_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  // Give each edge its own synchronizer for the handshake gates, so that the asynchronous assertion has a short path to the ports
  // The west edge has one for each link, because its six ready outputs span the whole edge.
  // These are cleared from the core synchronizer beside the reset port and not from rst_n itself, so their release is timed
  // from a flop with a full cycle, and no recovery path from the port crosses the die.
  for (genvar k = 0; k < 6; k++) begin : g_west
    puppi_reset_sync u_reset_sync (
      .clk       (clk),
      .rst_in_n  (core_rst_n),
      .rst_out_n (west_rst_n[k])
    );
  end

  puppi_reset_sync u_north_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (north_rst_n)
  );

  puppi_reset_sync u_east_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (east_rst_n)
  );

  puppi_reset_sync u_csr_reset_sync (
    .clk       (csr_clk),
    .rst_in_n  (csr_rst_n),
    .rst_out_n (csr_sync_rst_n)
  );

  // Give every unit its own copy of the core reset one cycle later
  always_ff @(posedge clk) begin
    ingress_rst_n     <= core_rst_n;
    vertex_rst_n      <= core_rst_n;
    distributor_rst_n <= core_rst_n;
    egress_rst_n      <= core_rst_n;
    csr_core_rst_n    <= core_rst_n;
  end

  // Gather the link ports
  assign rgn_valid[0] = rgn0_valid;
  assign rgn_last[0] = rgn0_last;
  assign rgn_data[0] = rgn0_data;
  assign rgn0_ready = rgn_ready[0];
  assign out0_valid = out_valid[0];
  assign out0_last = out_last[0];
  assign out0_data = out_data[0];
  assign out_ready[0] = out0_ready;

  assign rgn_valid[1] = rgn1_valid;
  assign rgn_last[1] = rgn1_last;
  assign rgn_data[1] = rgn1_data;
  assign rgn1_ready = rgn_ready[1];
  assign out1_valid = out_valid[1];
  assign out1_last = out_last[1];
  assign out1_data = out_data[1];
  assign out_ready[1] = out1_ready;

  assign rgn_valid[2] = rgn2_valid;
  assign rgn_last[2] = rgn2_last;
  assign rgn_data[2] = rgn2_data;
  assign rgn2_ready = rgn_ready[2];
  assign out2_valid = out_valid[2];
  assign out2_last = out_last[2];
  assign out2_data = out_data[2];
  assign out_ready[2] = out2_ready;

  assign rgn_valid[3] = rgn3_valid;
  assign rgn_last[3] = rgn3_last;
  assign rgn_data[3] = rgn3_data;
  assign rgn3_ready = rgn_ready[3];
  assign out3_valid = out_valid[3];
  assign out3_last = out_last[3];
  assign out3_data = out_data[3];
  assign out_ready[3] = out3_ready;

  assign rgn_valid[4] = rgn4_valid;
  assign rgn_last[4] = rgn4_last;
  assign rgn_data[4] = rgn4_data;
  assign rgn4_ready = rgn_ready[4];
  assign out4_valid = out_valid[4];
  assign out4_last = out_last[4];
  assign out4_data = out_data[4];
  assign out_ready[4] = out4_ready;

  assign rgn_valid[5] = rgn5_valid;
  assign rgn_last[5] = rgn5_last;
  assign rgn_data[5] = rgn5_data;
  assign rgn5_ready = rgn_ready[5];
  assign out5_valid = out_valid[5];
  assign out5_last = out_last[5];
  assign out5_data = out_data[5];
  assign out_ready[5] = out5_ready;

  // Shared units
  puppi_ingress u_ingress (
    .clk               (clk),
    .rst_n             (ingress_rst_n),
    .link_port_rst_n   (west_rst_n),
    .vertex_port_rst_n (north_rst_n),
    .rgn_valid         (rgn_valid),
    .rgn_last          (rgn_last),
    .rgn_data          (rgn_data),
    .rgn_ready         (rgn_ready),
    .vtx_valid         (vtx_valid),
    .vtx_data          (vtx_data),
    .vtx_ready         (vtx_ready),
    .link_valid        (link_valid),
    .link_last         (link_last),
    .link_data         (link_data),
    .link_ready        (link_ready),
    .vertex_valid      (vertex_valid),
    .vertex_data       (vertex_data),
    .vertex_ready      (vertex_ready)
  );

  puppi_vertex u_vertex (
    .clk          (clk),
    .rst_n        (vertex_rst_n),
    .scan_en      (scan_en),
    .vertex_valid (vertex_valid),
    .vertex_data  (vertex_data),
    .vertex_ready (vertex_ready),
    .link_valid   (link_valid),
    .link_last    (link_last),
    .link_data    (link_data),
    .link_ready   (link_ready),
    .own_taken    (own_taken),
    .lower_taken  (lower_taken),
    .upper_taken  (upper_taken),
    .word_valid   (word_valid),
    .word_last    (word_last),
    .word_lower   (word_lower),
    .word_upper   (word_upper),
    .word_data    (word_data),
    .link_drop    (link_drop),
    .vtx_drop     (vtx_drop)
  );

  puppi_distributor u_distributor (
    .clk         (clk),
    .rst_n       (distributor_rst_n),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_last   (word_last),
    .word_lower  (word_lower),
    .word_upper  (word_upper),
    .word_data   (word_data),
    .own_taken   (own_taken),
    .lower_taken (lower_taken),
    .upper_taken (upper_taken),
    .in_valid    (in_valid),
    .in_last     (in_last),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .halo_valid  (halo_valid),
    .halo_last   (halo_last),
    .halo_data   (halo_data),
    .halo_ready  (halo_ready)
  );

  puppi_egress u_egress (
    .clk          (clk),
    .rst_n        (egress_rst_n),
    .port_rst_n   (east_rst_n),
    .scan_en      (scan_en),
    .engine_valid (result_valid),
    .engine_last  (result_last),
    .engine_data  (result_data),
    .engine_ready (result_ready),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_data     (out_data),
    .out_ready    (out_ready)
  );

  puppi_csr u_csr (
    .csr_clk   (csr_clk),
    .csr_rst_n (csr_sync_rst_n),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .clk       (clk),
    .rst_n     (csr_core_rst_n),
    .scan_en   (scan_en),
    .link_drop (link_drop),
    .vtx_drop  (vtx_drop),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .cfg_ack   (cfg_ack)
  );

  // Engine channels
  for (genvar k = 0; k < 6; k++) begin : g_channel
    logic reset_stage;

    // Pipeline the core reset in two flops so that it is a plain synchronous input at the engine
    always_ff @(posedge clk) begin
      reset_stage     <= core_rst_n;
      engine_rst_n[k] <= reset_stage;
    end

    if (k >= 3) begin : g_east
      // Add a channel flop on every signal between the west strip and the east column
      always_ff @(posedge clk) begin
        if (!distributor_rst_n) begin
          engine_in_valid[k]   <= 1'b0;
          engine_halo_valid[k] <= 1'b0;
          engine_cfg_valid[k]  <= 1'b0;
          in_ready[k]          <= 1'b0;
          halo_ready[k]        <= 1'b0;
          cfg_ack[k]           <= 1'b0;
        end else begin
          engine_in_valid[k]   <= in_valid[k];
          engine_halo_valid[k] <= halo_valid[k];
          engine_cfg_valid[k]  <= cfg_valid[k];
          in_ready[k]          <= engine_in_ready[k];
          halo_ready[k]        <= engine_halo_ready[k];
          cfg_ack[k]           <= engine_cfg_ack[k];
        end
      end

      always_ff @(posedge clk) begin
        engine_in_last[k]   <= in_last[k];
        engine_in_data[k]   <= in_data[k];
        engine_halo_last[k] <= halo_last[k];
        engine_halo_data[k] <= halo_data[k];
        engine_cfg_write[k] <= cfg_write;
        engine_cfg_addr[k]  <= cfg_addr;
        engine_cfg_wdata[k] <= cfg_wdata;
        cfg_rdata[k]        <= engine_cfg_rdata[k];
      end

      assign result_valid[k] = engine_out_valid[k];
      assign result_last[k] = engine_out_last[k];
      assign result_data[k] = engine_out_data[k];
      assign engine_out_ready[k] = result_ready[k];
    end else begin : g_west
      assign engine_in_valid[k] = in_valid[k];
      assign engine_in_last[k] = in_last[k];
      assign engine_in_data[k] = in_data[k];
      assign in_ready[k] = engine_in_ready[k];
      assign engine_halo_valid[k] = halo_valid[k];
      assign engine_halo_last[k] = halo_last[k];
      assign engine_halo_data[k] = halo_data[k];
      assign halo_ready[k] = engine_halo_ready[k];
      assign engine_cfg_valid[k] = cfg_valid[k];
      assign engine_cfg_write[k] = cfg_write;
      assign engine_cfg_addr[k] = cfg_addr;
      assign engine_cfg_wdata[k] = cfg_wdata;
      assign cfg_rdata[k] = engine_cfg_rdata[k];
      assign cfg_ack[k] = engine_cfg_ack[k];

      // Add a channel flop on the output stream from the west column to the east strip
      always_ff @(posedge clk) begin
        if (!egress_rst_n) begin
          result_valid[k]     <= 1'b0;
          engine_out_ready[k] <= 1'b0;
        end else begin
          result_valid[k]     <= engine_out_valid[k];
          engine_out_ready[k] <= result_ready[k];
        end
      end

      always_ff @(posedge clk) begin
        result_last[k] <= engine_out_last[k];
        result_data[k] <= engine_out_data[k];
      end
    end
  end

  // Scan chains 0 to 7 run through the six engines, chain 8 holds the register port flops
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[6];
  assign scan_out[8] = scan_in[8];

  // Sector engines
  puppi_engine u_engine0 (
    .clk        (clk),
    .rst_n      (engine_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1]),
    .in_valid   (engine_in_valid[0]),
    .in_last    (engine_in_last[0]),
    .in_data    (engine_in_data[0]),
    .in_ready   (engine_in_ready[0]),
    .halo_valid (engine_halo_valid[0]),
    .halo_last  (engine_halo_last[0]),
    .halo_data  (engine_halo_data[0]),
    .halo_ready (engine_halo_ready[0]),
    .out_valid  (engine_out_valid[0]),
    .out_last   (engine_out_last[0]),
    .out_data   (engine_out_data[0]),
    .out_ready  (engine_out_ready[0]),
    .cfg_valid  (engine_cfg_valid[0]),
    .cfg_write  (engine_cfg_write[0]),
    .cfg_addr   (engine_cfg_addr[0]),
    .cfg_wdata  (engine_cfg_wdata[0]),
    .cfg_rdata  (engine_cfg_rdata[0]),
    .cfg_ack    (engine_cfg_ack[0])
  );

  puppi_engine u_engine1 (
    .clk        (clk),
    .rst_n      (engine_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2]),
    .in_valid   (engine_in_valid[1]),
    .in_last    (engine_in_last[1]),
    .in_data    (engine_in_data[1]),
    .in_ready   (engine_in_ready[1]),
    .halo_valid (engine_halo_valid[1]),
    .halo_last  (engine_halo_last[1]),
    .halo_data  (engine_halo_data[1]),
    .halo_ready (engine_halo_ready[1]),
    .out_valid  (engine_out_valid[1]),
    .out_last   (engine_out_last[1]),
    .out_data   (engine_out_data[1]),
    .out_ready  (engine_out_ready[1]),
    .cfg_valid  (engine_cfg_valid[1]),
    .cfg_write  (engine_cfg_write[1]),
    .cfg_addr   (engine_cfg_addr[1]),
    .cfg_wdata  (engine_cfg_wdata[1]),
    .cfg_rdata  (engine_cfg_rdata[1]),
    .cfg_ack    (engine_cfg_ack[1])
  );

  puppi_engine u_engine2 (
    .clk        (clk),
    .rst_n      (engine_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3]),
    .in_valid   (engine_in_valid[2]),
    .in_last    (engine_in_last[2]),
    .in_data    (engine_in_data[2]),
    .in_ready   (engine_in_ready[2]),
    .halo_valid (engine_halo_valid[2]),
    .halo_last  (engine_halo_last[2]),
    .halo_data  (engine_halo_data[2]),
    .halo_ready (engine_halo_ready[2]),
    .out_valid  (engine_out_valid[2]),
    .out_last   (engine_out_last[2]),
    .out_data   (engine_out_data[2]),
    .out_ready  (engine_out_ready[2]),
    .cfg_valid  (engine_cfg_valid[2]),
    .cfg_write  (engine_cfg_write[2]),
    .cfg_addr   (engine_cfg_addr[2]),
    .cfg_wdata  (engine_cfg_wdata[2]),
    .cfg_rdata  (engine_cfg_rdata[2]),
    .cfg_ack    (engine_cfg_ack[2])
  );

  puppi_engine u_engine3 (
    .clk        (clk),
    .rst_n      (engine_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[3]),
    .scan_out   (scan_chain[4]),
    .in_valid   (engine_in_valid[3]),
    .in_last    (engine_in_last[3]),
    .in_data    (engine_in_data[3]),
    .in_ready   (engine_in_ready[3]),
    .halo_valid (engine_halo_valid[3]),
    .halo_last  (engine_halo_last[3]),
    .halo_data  (engine_halo_data[3]),
    .halo_ready (engine_halo_ready[3]),
    .out_valid  (engine_out_valid[3]),
    .out_last   (engine_out_last[3]),
    .out_data   (engine_out_data[3]),
    .out_ready  (engine_out_ready[3]),
    .cfg_valid  (engine_cfg_valid[3]),
    .cfg_write  (engine_cfg_write[3]),
    .cfg_addr   (engine_cfg_addr[3]),
    .cfg_wdata  (engine_cfg_wdata[3]),
    .cfg_rdata  (engine_cfg_rdata[3]),
    .cfg_ack    (engine_cfg_ack[3])
  );

  puppi_engine u_engine4 (
    .clk        (clk),
    .rst_n      (engine_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[4]),
    .scan_out   (scan_chain[5]),
    .in_valid   (engine_in_valid[4]),
    .in_last    (engine_in_last[4]),
    .in_data    (engine_in_data[4]),
    .in_ready   (engine_in_ready[4]),
    .halo_valid (engine_halo_valid[4]),
    .halo_last  (engine_halo_last[4]),
    .halo_data  (engine_halo_data[4]),
    .halo_ready (engine_halo_ready[4]),
    .out_valid  (engine_out_valid[4]),
    .out_last   (engine_out_last[4]),
    .out_data   (engine_out_data[4]),
    .out_ready  (engine_out_ready[4]),
    .cfg_valid  (engine_cfg_valid[4]),
    .cfg_write  (engine_cfg_write[4]),
    .cfg_addr   (engine_cfg_addr[4]),
    .cfg_wdata  (engine_cfg_wdata[4]),
    .cfg_rdata  (engine_cfg_rdata[4]),
    .cfg_ack    (engine_cfg_ack[4])
  );

  puppi_engine u_engine5 (
    .clk        (clk),
    .rst_n      (engine_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[5]),
    .scan_out   (scan_chain[6]),
    .in_valid   (engine_in_valid[5]),
    .in_last    (engine_in_last[5]),
    .in_data    (engine_in_data[5]),
    .in_ready   (engine_in_ready[5]),
    .halo_valid (engine_halo_valid[5]),
    .halo_last  (engine_halo_last[5]),
    .halo_data  (engine_halo_data[5]),
    .halo_ready (engine_halo_ready[5]),
    .out_valid  (engine_out_valid[5]),
    .out_last   (engine_out_last[5]),
    .out_data   (engine_out_data[5]),
    .out_ready  (engine_out_ready[5]),
    .cfg_valid  (engine_cfg_valid[5]),
    .cfg_write  (engine_cfg_write[5]),
    .cfg_addr   (engine_cfg_addr[5]),
    .cfg_wdata  (engine_cfg_wdata[5]),
    .cfg_rdata  (engine_cfg_rdata[5]),
    .cfg_ack    (engine_cfg_ack[5])
  );

endmodule
