// Register port

module puppi_csr (
  input  logic             csr_clk,
  input  logic             csr_rst_n,
  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [15:0]      csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [5:0]       link_drop,
  input  logic             vtx_drop,

  output logic [5:0]       cfg_valid,
  output logic             cfg_write,
  output logic [9:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [5:0][31:0] cfg_rdata,
  input  logic [5:0]       cfg_ack
);

  localparam logic [31:0] ID_VALUE = 32'h5055_0108;

  localparam logic [1:0] PORT_IDLE    = 2'd0;
  localparam logic [1:0] PORT_REQUEST = 2'd1;
  localparam logic [1:0] PORT_ACK     = 2'd2;
  localparam logic [1:0] PORT_RELEASE = 2'd3;

  localparam logic [2:0] CORE_IDLE   = 3'd0;
  localparam logic [2:0] CORE_DECODE = 3'd1;
  localparam logic [2:0] CORE_ACCESS = 3'd2;
  localparam logic [2:0] CORE_WAIT   = 3'd3;
  localparam logic [2:0] CORE_DONE   = 3'd4;

  // Register port clock domain
  logic        request_in;
  logic        command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic        command_clk;
  logic [1:0]  port_state;
  logic        request_level;
  logic        ack_q;
  logic        done_sync;
  logic        beat;
  logic        rdata_clk;
  logic [31:0] rdata_q;

  // Core clock domain
  logic        request_sync;
  logic        done_level;
  logic [2:0]  core_state;
  logic [3:0]  settle_count;
  logic        beat_sync;
  logic        beat_last;
  logic [2:0]  beats_seen;
  logic        settled;
  logic        abandoned;
  logic        core_clk_enable;
  logic        core_command_clk;
  logic        core_write;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;

  // Capture the request at the port
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= csr_req;
    end
  end

  // Capture the command on the request edge
  // The command reloads only from the edge after request_level has been seen
  // low, so it stays put for a whole csr_clk cycle after the level falls,
  // while the clk domain may still see the level high.
  puppi_clock_gate u_command_gate (
    .clk         (csr_clk),
    .enable      (!request_in && !request_level),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= csr_write;
    command_addr  <= csr_addr;
    command_wdata <= csr_wdata;
  end

  // Four-phase handshake
  // request_level is high only while a held request waits for done, so a
  // core that restarts after its own reset repeats only an access that has
  // not been answered. A request dropped before csr_ack is withdrawn.
  logic [1:0] port_next;

  always_comb begin
    port_next = port_state;
    case (port_state)
      PORT_IDLE: begin
        if (request_in && !done_sync) port_next = PORT_REQUEST;
      end
      PORT_REQUEST: begin
        if (!request_in) port_next = PORT_RELEASE;
        else if (done_sync) port_next = PORT_ACK;
      end
      PORT_ACK: begin
        if (!request_in) port_next = PORT_RELEASE;
      end
      default: begin
        if (!done_sync) port_next = PORT_IDLE;
      end
    endcase
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      port_state    <= PORT_IDLE;
      request_level <= 1'b0;
      ack_q         <= 1'b0;
    end else begin
      port_state    <= port_next;
      request_level <= port_next == PORT_REQUEST;
      ack_q         <= port_next == PORT_ACK;
    end
  end

  // Toggle at every edge, so the clk domain can count port clock edges
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      beat <= 1'b0;
    end else begin
      beat <= !beat;
    end
  end

  // Take the read data from the core once done is seen
  puppi_clock_gate u_rdata_gate (
    .clk         (csr_clk),
    .enable      ((port_state == PORT_REQUEST && port_next == PORT_ACK) || !csr_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!csr_rst_n) begin
      rdata_q <= 32'd0;
    end else begin
      rdata_q <= core_rdata;
    end
  end

  assign csr_ack = ack_q && csr_rst_n;
  assign csr_rdata = rdata_q;

  // Cross the request and done levels
  puppi_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  puppi_sync u_done_sync (
    .clk      (csr_clk),
    .rst_n    (csr_rst_n),
    .async_in (done_level),
    .sync_out (done_sync)
  );

  puppi_sync u_beat_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (beat),
    .sync_out (beat_sync)
  );

  // Hold off requests after a core reset
  // The engines leave their own reset within 15 cycles. Three beats of the
  // port clock (the first may come from the synchronizer's reset) mean two
  // csr_clk edges since the reset, so a done from before the reset has left
  // the port's synchronizer and the port has sampled csr_req again.
  assign settled = settle_count == 4'hf && beats_seen[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
      beat_last    <= 1'b0;
      beats_seen   <= 3'd0;
    end else begin
      if (settle_count != 4'hf) begin
        settle_count <= settle_count + 4'd1;
      end
      beat_last <= beat_sync;
      if (beat_sync != beat_last) begin
        beats_seen <= {beats_seen[1:0], 1'b1};
      end
    end
  end

  // Take the held command as qualified data
  assign core_clk_enable = core_state == CORE_IDLE && request_sync && settled;

  puppi_clock_gate u_core_command_gate (
    .clk         (clk),
    .enable      (core_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (core_command_clk)
  );

  always_ff @(posedge core_command_clk) begin
    core_write <= command_write;
    core_addr  <= command_addr;
    core_wdata <= command_wdata;
  end

  // Decode the address
  logic       is_config;
  logic       is_weight;
  logic       is_counter;
  logic       engine_access;
  logic [2:0] target;
  logic [5:0] engine_mask;
  logic       decode_clk;
  logic       access_engine;
  logic       access_scratch;
  logic [5:0] access_mask;

  assign is_config = core_addr >= 16'h0010 && core_addr <= 16'h0016;
  assign is_weight = core_addr[15:8] == 8'h01 && core_addr[5:0] <= 6'd46;
  assign is_counter = core_addr[15:8] == 8'h02 && core_addr[7:4] <= 4'd5 && core_addr[3:0] <= 4'd4;
  assign engine_access = is_config || is_weight || (is_counter && !core_write);
  assign target = is_counter ? core_addr[6:4] : 3'd0;
  assign engine_mask = core_write ? 6'h3f : 6'd1 << target;

  // Register the decode and the outgoing bus in one group
  puppi_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (core_state == CORE_DECODE),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  // Top registers
  logic             scratch_clk;
  logic [31:0]      scratch;
  logic [5:0][15:0] link_drop_count;
  logic [15:0]      vtx_drop_count;
  logic [31:0]      top_rdata;

  puppi_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      ((core_state == CORE_ACCESS && access_scratch) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= core_wdata;
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_counter
    logic        increment;
    logic        counter_clk;
    logic [15:0] value;

    if (k < 6) begin : g_link
      assign increment = link_drop[k];
      assign link_drop_count[k] = value;
    end else begin : g_vertex
      assign increment = vtx_drop;
      assign vtx_drop_count = value;
    end

    // Saturate at the top of the range
    puppi_clock_gate u_gate (
      .clk         (clk),
      .enable      ((increment && value != 16'hffff) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else begin
        value <= value + 16'd1;
      end
    end
  end

  always_comb begin
    case (core_addr)
      16'h0000: top_rdata = ID_VALUE;
      16'h0001: top_rdata = scratch;
      16'h0020: top_rdata = {16'd0, link_drop_count[0]};
      16'h0021: top_rdata = {16'd0, link_drop_count[1]};
      16'h0022: top_rdata = {16'd0, link_drop_count[2]};
      16'h0023: top_rdata = {16'd0, link_drop_count[3]};
      16'h0024: top_rdata = {16'd0, link_drop_count[4]};
      16'h0025: top_rdata = {16'd0, link_drop_count[5]};
      16'h0026: top_rdata = {16'd0, vtx_drop_count};
      default:  top_rdata = 32'd0;
    endcase
  end

  // Configuration bus
  logic [5:0]       acked;
  logic [5:0]       ack_in;
  logic [5:0][31:0] rdata_in;
  logic [5:0]       acked_next;
  logic             engines_done;
  logic             read_answer;
  logic [31:0]      answer_data;

  always_ff @(posedge decode_clk) begin
    access_engine  <= engine_access;
    access_scratch <= core_write && core_addr == 16'h0001;
    access_mask    <= engine_mask;
    cfg_write      <= core_write;
    cfg_addr       <= is_counter ? {6'b100000, core_addr[3:0]} : core_addr[9:0];
    cfg_wdata      <= core_wdata;
  end

  // Capture the answers at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in <= '0;
    end else begin
      ack_in <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    rdata_in <= cfg_rdata;
  end

  assign acked_next = acked | ack_in;
  assign engines_done = (acked_next & access_mask) == access_mask;
  // A read goes to one engine, so its mask selects the answer
  assign read_answer = core_state == CORE_WAIT && !cfg_write && (ack_in & access_mask) != 6'd0;

  always_comb begin
    answer_data = 32'd0;
    for (int k = 0; k < 6; k++) begin
      answer_data = answer_data | (rdata_in[k] & {32{access_mask[k]}});
    end
  end

  // Core side of the access
  // An access whose request falls before it ends (a register port reset)
  // finishes in the engines but raises no done, so a later request never
  // takes its answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      done_level <= 1'b0;
      abandoned  <= 1'b0;
      cfg_valid  <= '0;
      acked      <= '0;
    end else begin
      cfg_valid <= '0;
      if (core_state != CORE_IDLE && core_state != CORE_DONE && !request_sync) begin
        abandoned <= 1'b1;
      end
      case (core_state)
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (core_clk_enable) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          acked      <= '0;
          core_state <= CORE_ACCESS;
        end
        CORE_ACCESS: begin
          if (access_engine) begin
            cfg_valid  <= access_mask;
            core_state <= CORE_WAIT;
          end else if (abandoned || !request_sync) begin
            core_state <= CORE_IDLE;
          end else begin
            done_level <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        CORE_WAIT: begin
          acked <= acked_next;
          if (engines_done && (abandoned || !request_sync)) begin
            core_state <= CORE_IDLE;
          end else if (engines_done) begin
            done_level <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            done_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Read data for the register port
  always_ff @(posedge clk) begin
    if (core_state == CORE_DECODE) begin
      core_rdata <= top_rdata;
    end else if (read_answer) begin
      core_rdata <= answer_data;
    end
  end

endmodule
