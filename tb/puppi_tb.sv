// Top-level testbench

`timescale 1ns / 1ps

module puppi_tb;

  import puppi_model_pkg::*;
  import puppi_tb_pkg::*;

  // Clocks and resets
  real    period_ns;
  logic   clk = 1'b0;
  logic   csr_clk = 1'b0;
  logic   rst_n = 1'b1;
  logic   csr_rst_n = 1'b1;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.6944;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts at a phase that no multiple of the core period meets
  initial begin
    #7.317;
    forever #10.0 csr_clk = ~csr_clk;
  end

  // Design ports
  logic [5:0]  rgn_valid;
  logic [5:0]  rgn_last;
  logic [63:0] rgn_data[LINKS];
  logic [5:0]  rgn_ready;
  logic        vtx_valid;
  logic [63:0] vtx_data;
  logic        vtx_ready;
  logic [5:0]  out_valid;
  logic [5:0]  out_last;
  logic [63:0] out_data[LINKS];
  logic [5:0]  out_ready = '0;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [8:0]  scan_out;

  puppi_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out),
    .rgn0_valid (rgn_valid[0]), .rgn0_last (rgn_last[0]), .rgn0_data (rgn_data[0]), .rgn0_ready (rgn_ready[0]),
    .rgn1_valid (rgn_valid[1]), .rgn1_last (rgn_last[1]), .rgn1_data (rgn_data[1]), .rgn1_ready (rgn_ready[1]),
    .rgn2_valid (rgn_valid[2]), .rgn2_last (rgn_last[2]), .rgn2_data (rgn_data[2]), .rgn2_ready (rgn_ready[2]),
    .rgn3_valid (rgn_valid[3]), .rgn3_last (rgn_last[3]), .rgn3_data (rgn_data[3]), .rgn3_ready (rgn_ready[3]),
    .rgn4_valid (rgn_valid[4]), .rgn4_last (rgn_last[4]), .rgn4_data (rgn_data[4]), .rgn4_ready (rgn_ready[4]),
    .rgn5_valid (rgn_valid[5]), .rgn5_last (rgn_last[5]), .rgn5_data (rgn_data[5]), .rgn5_ready (rgn_ready[5]),
    .vtx_valid  (vtx_valid),
    .vtx_data   (vtx_data),
    .vtx_ready  (vtx_ready),
    .out0_valid (out_valid[0]), .out0_last (out_last[0]), .out0_data (out_data[0]), .out0_ready (out_ready[0]),
    .out1_valid (out_valid[1]), .out1_last (out_last[1]), .out1_data (out_data[1]), .out1_ready (out_ready[1]),
    .out2_valid (out_valid[2]), .out2_last (out_last[2]), .out2_data (out_data[2]), .out2_ready (out_ready[2]),
    .out3_valid (out_valid[3]), .out3_last (out_last[3]), .out3_data (out_data[3]), .out3_ready (out_ready[3]),
    .out4_valid (out_valid[4]), .out4_last (out_last[4]), .out4_data (out_data[4]), .out4_ready (out_ready[4]),
    .out5_valid (out_valid[5]), .out5_last (out_last[5]), .out5_data (out_data[5]), .out5_ready (out_ready[5]),
    .csr_clk    (csr_clk),
    .csr_rst_n  (csr_rst_n),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata)
  );

  // Run state
  string         test_name;
  int            seed;
  epoch_record   epochs[$];
  puppi_config   active_config;
  bit            finished = 1'b0;

  // Stop at the first failure; the delay keeps the calling process from going on
  task automatic fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
      $finish;
    end
    #1000.0;
  endtask

  // Assertion actions may not wait
  function automatic void fail_now(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
      $finish;
    end
  endfunction

  // Stream senders: links 0 to 5, then the vertex link
  typedef struct packed {
    longint      release_cycle;
    logic        last;
    logic [63:0] data;
  } send_t;

  class send_list;
    send_t items[$];
    function void push(send_t item);
      items.push_back(item);
    endfunction
    function void pop();
      void'(items.pop_front());
    endfunction
    function send_t head();
      return items[0];
    endfunction
    function int size();
      return items.size();
    endfunction
  endclass

  send_list    send_queue[LINKS + 1];
  logic        send_valid[LINKS + 1];
  logic        send_last[LINKS + 1];
  logic [63:0] send_data[LINKS + 1];
  int          gap_percent = 0;

  initial
    for (int k = 0; k <= LINKS; k++) begin
      send_queue[k] = new();
      send_valid[k] = 1'b0;
      send_last[k] = 1'b0;
      send_data[k] = '0;
    end

  for (genvar k = 0; k < LINKS; k++) begin : g_link_ports
    assign rgn_valid[k] = send_valid[k];
    assign rgn_last[k] = send_last[k];
    assign rgn_data[k] = send_data[k];
  end
  assign vtx_valid = send_valid[LINKS];
  assign vtx_data = send_data[LINKS];

  // Event timing for the figures
  longint input_done[int];
  longint output_done[int];
  int     output_links[int];
  longint link_done[int];

  // Record a word that a link accepted
  function automatic void accept_word(int link, send_t word);
    epoch_record current;
    current = epochs[$];
    if (link < LINKS) begin
      current.model.link_words[link].push({word.last, word.data});
      if (word.last) begin
        int number;
        current.input_trailers[link]++;
        number = int'(word.data[15:0]);
        if (!input_done.exists(number) || input_done[number] < cycle) input_done[number] = cycle;
      end
    end else begin
      int number;
      current.model.vertex_words.push_back(word.data);
      current.model.vertex_config.push_back(active_config);
      current.input_trailers[LINKS]++;
      number = int'(word.data[59:44]);
      if (!input_done.exists(number) || input_done[number] < cycle) input_done[number] = cycle;
    end
  endfunction

  // Drive the senders; a word offered stays until it moves
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k <= LINKS; k++) begin
      logic ready_now;
      ready_now = (k < LINKS) ? rgn_ready[k] : vtx_ready;
      if (send_valid[k] && ready_now) begin
        accept_word(k, send_queue[k].head());
        send_queue[k].pop();
      end
      if (send_valid[k] && !ready_now) begin
        send_valid[k] <= 1'b1;
      end else if (send_queue[k].size() > 0 && send_queue[k].head().release_cycle <= cycle + 1 && !chance(gap_percent)) begin
        send_t word;
        word = send_queue[k].head();
        send_valid[k] <= 1'b1;
        send_last[k] <= word.last;
        send_data[k] <= word.data;
      end else begin
        send_valid[k] <= 1'b0;
        send_last[k] <= $urandom();
        send_data[k] <= {$urandom(), $urandom()};
      end
    end
  end

  // Output ready: 0 always, 1 toggling, 2 long stretches low, 3 held low
  int ready_mode = 0;
  int stretch_left[LINKS];

  initial for (int k = 0; k < LINKS; k++) stretch_left[k] = 0;

  always @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (out_valid[k] && out_ready[k]) begin
        epoch_record current;
        current = epochs[$];
        current.observe(k, {out_last[k], out_data[k]});
        if (out_last[k]) begin
          int number;
          number = int'(out_data[k][15:0]);
          if (!output_done.exists(number) || output_done[number] < cycle) output_done[number] = cycle;
          if (!output_links.exists(number)) output_links[number] = 0;
          output_links[number]++;
          link_done[number * LINKS + k] = cycle;
        end
      end
      case (ready_mode)
        0: out_ready[k] <= 1'b1;
        1: out_ready[k] <= chance(60);
        2: begin
          if (stretch_left[k] == 0) begin
            out_ready[k] <= ~out_ready[k];
            stretch_left[k] <= out_ready[k] ? urange(100, 1500) : urange(20, 400);
          end else begin
            stretch_left[k] <= stretch_left[k] - 1;
          end
        end
        default: out_ready[k] <= 1'b0;
      endcase
    end
  end

  // A core reset starts a new epoch; configuration returns to its reset values
  always @(negedge rst_n)
    if (epochs.size() > 0 && $time > 1) begin
      epoch_record next;
      next = new();
      epochs.push_back(next);
      active_config = new();
    end

  // Stream rules at the outputs
  for (genvar k = 0; k < LINKS; k++) begin : g_out_rules
    assert property (@(posedge clk) disable iff (!rst_n)
                     out_valid[k] && !out_ready[k] |=> out_valid[k] && $stable(out_data[k]) && $stable(out_last[k]))
      else fail_now($sformatf("out%0d dropped or changed a word before ready", k));
  end

  // Nothing moves while the core reset is asserted
  // Skip the first edge of the power-on reset. From a random start state the core
  // synchronizer may already be low, so no falling edge clears the edge synchronizers
  // and their flop models clear only at that clock edge.
  bit power_on_edge = 1'b1;

  always @(posedge clk)
    if (!rst_n) begin
      if (!power_on_edge)
        assert (rgn_ready == '0 && !vtx_ready && out_valid == '0)
          else fail_now($sformatf("ready or valid high in core reset: rgn_ready=%b vtx_ready=%b out_valid=%b",
                              rgn_ready, vtx_ready, out_valid));
      power_on_edge = 1'b0;
    end

  // Register port handshake. A port state set from the bench is judged only
  // once the register port reset has acted on it.
  bit port_unsettled = 1'b0;

  always @(negedge csr_rst_n) port_unsettled = 1'b0;

  always @(posedge csr_clk)
    if (!csr_rst_n)
      assert (!csr_ack) else fail_now("csr_ack high in register port reset");

  assert property (@(posedge csr_clk) disable iff (!csr_rst_n || port_unsettled) $rose(csr_ack) |-> csr_req)
    else fail_now("csr_ack rose without a request");
  assert property (@(posedge csr_clk) disable iff (!csr_rst_n || port_unsettled) csr_ack && csr_req |=> csr_ack)
    else fail_now("csr_ack fell while csr_req was high");
  assert property (@(posedge csr_clk) disable iff (!csr_rst_n || port_unsettled) csr_ack && $past(csr_ack) |-> $stable(csr_rdata))
    else fail_now("csr_rdata changed while csr_ack was high");

  // Acknowledge bound in csr_clk edges. The count starts at the request edge,
  // or at the first edge after a reset that ends before the acknowledge: the
  // edge after rst_n rises, or the third after csr_rst_n rises, since the
  // port's synchronizer holds it in reset for two more edges.
  bit      bound_check = 1'b0;
  longint  csr_cycle = 0;
  longint  resume_edge = 0;
  longint  request_edge = -1;
  bit      request_acked = 1'b0;
  bit      request_crossed = 1'b0;
  int      worst_resume = 0;
  realtime request_time;
  realtime ack_time;

  always @(posedge rst_n)
    if (csr_cycle + 1 > resume_edge) resume_edge = csr_cycle + 1;

  always @(posedge csr_rst_n)
    resume_edge = csr_cycle + 3;

  always @(negedge rst_n or negedge csr_rst_n)
    if (request_edge >= 0 && !request_acked) request_crossed = 1'b1;

  always @(posedge csr_clk) begin
    csr_cycle = csr_cycle + 1;
    if (!csr_rst_n || port_unsettled) begin
      request_edge = -1;
      request_acked = 1'b0;
    end else if (request_edge < 0) begin
      if (csr_req && !csr_ack) begin
        request_edge = csr_cycle;
        request_time = $realtime;
        request_crossed = 1'b0;
      end
    end else if (!request_acked) begin
      if (csr_ack) begin
        longint first;
        first = request_edge;
        if (request_crossed && resume_edge > first && resume_edge <= csr_cycle) first = resume_edge;
        request_acked = 1'b1;
        ack_time = $realtime;
        if (request_crossed && csr_cycle - first > worst_resume) worst_resume = int'(csr_cycle - first);
        if (bound_check && csr_cycle - first > 8)
          fail_now($sformatf("csr_ack came %0d csr_clk cycles after edge %0d, the bound is 8", csr_cycle - first, first));
      end
    end else if (!csr_ack && !csr_req) begin
      request_edge = -1;
      request_acked = 1'b0;
    end
  end

  // Stimulus
  task automatic queue_word(int link, logic last, logic [63:0] data, longint release_cycle = 0);
    send_t word;
    word.release_cycle = release_cycle;
    word.last = last;
    word.data = data;
    send_queue[link].push(word);
  endtask

  task automatic queue_event(stimulus_event event_data, longint release_cycle = 0);
    for (int k = 0; k < LINKS; k++)
      if (!event_data.skip[k]) begin
        queue_word(k, 1'b0, {$urandom(), 16'($urandom()), event_data.header_number[k]}, release_cycle);
        for (int i = 0; i < event_data.words[k].size(); i++)
          queue_word(k, 1'b0, event_data.words[k].get(i), release_cycle);
        queue_word(k, 1'b1, {$urandom(), 16'($urandom()), event_data.trailer_number[k]}, release_cycle);
      end
    if (event_data.send_vertex) queue_word(LINKS, 1'b0, event_data.vertex, release_cycle);
  endtask

  // A lone trailer ends the discard that follows every core reset
  task automatic queue_sync();
    for (int k = 0; k < LINKS; k++) queue_word(k, 1'b1, {$urandom(), $urandom()});
  endtask

  function automatic bit senders_idle();
    for (int k = 0; k <= LINKS; k++)
      if (send_queue[k].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Register port
  task automatic csr_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit completed,
                              input real launch_ns = 1.0, input real late_ns = 0.0);
    completed = 1'b0;
    rdata = '0;
    @(posedge csr_clk);
    #(launch_ns);
    csr_req = 1'b1;
    csr_write = write;
    csr_wdata = wdata;

    // Let the address settle late in its budget from a wrong value
    if (late_ns > 0.0) begin
      csr_addr = addr ^ 16'h0011;
      #(late_ns - launch_ns);
    end
    csr_addr = addr;

    for (int t = 0; t < 400; t++) begin
      @(negedge csr_clk);
      if (!csr_rst_n) begin
        csr_req = 1'b0;
        return;
      end
      if (csr_ack) begin
        rdata = csr_rdata;
        completed = 1'b1;
        break;
      end
    end
    if (!completed) fail($sformatf("no csr_ack for %s of 0x%04h", write ? "write" : "read", addr));

    @(posedge csr_clk);
    #(launch_ns);
    csr_req = 1'b0;
    for (int t = 0; t < 400; t++) begin
      @(negedge csr_clk);
      if (!csr_ack || !csr_rst_n) return;
    end
    fail($sformatf("csr_ack stayed high after the request of 0x%04h", addr));
  endtask

  task automatic csr_write_register(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    csr_transfer(1'b1, addr, data, unused, completed);
    if (completed) begin
      puppi_config next;
      next = active_config.copy();
      next.write(addr, data);
      active_config = next;
    end
  endtask

  task automatic csr_read_register(logic [15:0] addr, output logic [31:0] data);
    bit completed;
    csr_transfer(1'b0, addr, 32'd0, data, completed);
  endtask

  // Compare a register with the model once traffic has settled
  task automatic csr_check(logic [15:0] addr);
    logic [31:0] value;
    logic [31:0] wanted;
    bit exact;
    csr_read_register(addr, value);
    exact = epochs[$].model.read_expected(addr, active_config, wanted);
    if (!exact)
      $display("  register 0x%04h reads %0d; not checked, the halo merge order decides it", addr, value);
    else if (value !== wanted)
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", addr, value, wanted));
  endtask

  task automatic check_link_counters();
    for (int k = 0; k < LINKS; k++) csr_check(ADDR_LINK_DROP + k);
    csr_check(ADDR_VTX_DROP);
  endtask

  // Register accesses cost about 230 core cycles each, so runs read only the
  // counters they aim at: bit k of engines for engine k, bit j of counters for offset j
  task automatic check_counters(int engines, int counters);
    for (int k = 0; k < LINKS; k++)
      for (int j = 0; j < 5; j++)
        if (engines[k] && counters[j]) csr_check(ADDR_ENGINE + 16 * k + j);
  endtask

  // Weight tables: a spread of values, so pt moves at every index written
  function automatic logic [8:0] weight_value(int pattern, int band, int index);
    return 9'((index * 37 + band * 101 + pattern * 53 + 11) % 512);
  endfunction

  task automatic program_weights(int pattern, int band_mask, int first_index, int last_index, int step = 1);
    for (int b = 0; b < WEIGHT_BANDS; b++)
      if (band_mask[b]) begin
        csr_write_register(ADDR_WEIGHT + 64 * b, weight_value(pattern, b, 0));
        for (int i = first_index; i <= last_index; i += step)
          csr_write_register(ADDR_WEIGHT + 64 * b + i, weight_value(pattern, b, i));
      end
  endtask

  // Scoreboard
  task automatic check_epochs(bit complete);
    foreach (epochs[e]) begin
      epochs[e].model.compute();
      for (int k = 0; k < LINKS; k++) begin
        string problem;
        problem = epochs[e].compare(k, complete && e == epochs.size() - 1);
        if (problem != "") fail($sformatf("epoch %0d: %s", e, problem));
      end
    end
  endtask

  // Wait until every queued word has moved and every expected event is out
  task automatic settle(string label, int timeout_cycles = 40000);
    longint start;
    epoch_record current;
    start = cycle;
    while (!senders_idle()) begin
      wait_cycles(8);
      if (cycle - start > timeout_cycles) fail($sformatf("%s: links still hold words", label));
    end
    wait_cycles(4);
    current = epochs[$];
    current.model.compute();
    for (int k = 0; k < LINKS; k++)
      while (current.output_trailers(k) < current.expected_trailers(k)) begin
        wait_cycles(16);
        if (cycle - start > timeout_cycles)
          fail($sformatf("%s: out%0d gave %0d of %0d events", label, k, current.output_trailers(k),
                         current.expected_trailers(k)));
      end
    wait_cycles(48);
    check_epochs(1'b1);
    $display("  %s: %0d events out on every link, outputs match the model (cycle %0d)", label,
             current.expected_trailers(0), cycle);
  endtask

  // Resets
  task automatic core_reset(int cycles = 16, real phase_ns = 0.1);
    @(posedge clk);
    #(phase_ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(phase_ns);
    rst_n = 1'b1;
  endtask

  task automatic register_port_reset(int cycles = 4, real phase_ns = 1.3);
    @(posedge csr_clk);
    #(phase_ns);
    csr_rst_n = 1'b0;
    repeat (cycles) @(posedge csr_clk);
    #(phase_ns);
    csr_rst_n = 1'b1;
  endtask

  // Start both resets with a falling edge, so that asynchronous resets act before the first clock edge
  task automatic power_on_reset();
    #0.05;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #3.1;
    csr_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // Test: sustained full events at the event rate
  task automatic test_workload();
    int count;
    int first;
    longint start;
    longint worst;
    longint times[$];
    longint intervals[$];
    count = 8;
    first = urange(100, 60000);
    ready_mode = 0;
    program_weights(1, 4'b0011, 34, 44, 2);
    queue_sync();
    wait_cycles(8);

    // Release one event every 648 cycles, the rate at which the block sees them
    start = cycle + 4;
    for (int i = 0; i < count; i++) begin
      queue_event(full_event((first + i) % 65536), start + 648 * i);
      $display("  event %0d queued for cycle %0d", (first + i) % 65536, start + 648 * i);
    end
    settle("workload", 30000);

    worst = 0;
    for (int i = 0; i < count; i++) begin
      int number;
      number = (first + i) % 65536;
      if (!output_done.exists(number) || output_links[number] != LINKS) fail($sformatf("event %0d incomplete", number));
      times.push_back(output_done[number]);
      if (output_done[number] - input_done[number] > worst) worst = output_done[number] - input_done[number];
      $display("  event %0d: last input at cycle %0d, last output at %0d, latency %0d", number, input_done[number],
               output_done[number], output_done[number] - input_done[number]);
    end

    // Steady state leaves out the first two events. The figure is the median
    // of the intervals between last outputs, so that one event whose input
    // is held for a few cycles does not count as a slower rate; the mean is
    // printed beside it.
    for (int i = 3; i < count; i++) intervals.push_back(times[i] - times[i - 1]);
    intervals.sort();
    $display("  intervals between last outputs: %p, mean %0.1f", intervals,
             real'(times[count - 1] - times[2]) / (count - 3));
    $display("FIGURE cycles_per_event %0d", intervals[intervals.size() / 2]);
    $display("FIGURE latency_cycles %0d", worst);
    check_counters(6'b111111, 1 << EVENTS);
    check_counters(6'b000001, (1 << PAIR_DROP) | (1 << DISPATCH_CAP));
  endtask

  // Test: realistic halo fraction, latency within the limit
  task automatic test_halo_heavy();
    int count;
    int first;
    longint start;
    longint worst;
    count = 8;
    first = urange(100, 60000);
    queue_sync();
    wait_cycles(8);
    start = cycle + 4;
    for (int i = 0; i < count; i++) queue_event(halo_event((first + i) % 65536), start + 648 * i);
    settle("halo-heavy events", 30000);
    worst = 0;
    for (int i = 0; i < count; i++) begin
      int number;
      number = (first + i) % 65536;
      if (output_done[number] - input_done[number] > worst) worst = output_done[number] - input_done[number];
    end
    $display("  latency_cycles %0d", worst);
    if (worst > 720) fail($sformatf("latency %0d cycles exceeds 720", worst));
    check_counters(6'b111111, 1 << HALO_LOST);
  endtask

  // Configuration of each boundary phase
  task automatic boundary_config(input int phase, output int dr2_max, output int eta_edge[3]);
    case (phase)
      0: begin
        dr2_max = 8424;
        eta_edge = '{344, 573, 688};
      end
      1: begin
        dr2_max = 4000;
        eta_edge = '{100, 300, 600};
        csr_write_register(ADDR_DR2_MIN, 300);
        csr_write_register(ADDR_RANK_SHIFT, $urandom());
        csr_write_register(ADDR_VERTEX_PRIO, $urandom());
      end
      default: begin
        dr2_max = 131071;
        eta_edge = '{50, 51, 2047};
        csr_write_register(ADDR_DR2_MIN, 0);
        csr_write_register(ADDR_VERTEX_PRIO, 0);
      end
    endcase
    csr_write_register(ADDR_DR2_MAX, dr2_max);
    for (int i = 0; i < 3; i++) csr_write_register(ADDR_ETA_EDGE + i, eta_edge[i]);
  endtask

  // Test: random events biased to saturation, the cut, the phi wrap and the halo edges
  task automatic test_boundary();
    int number;
    number = urange(0, 65535);
    ready_mode = 1;
    gap_percent = 10;

    // Band 0 at every index; bands 1 to 3 at the empty and saturated ends
    program_weights(2, 4'b0001, 1, 46);
    for (int b = 1; b < WEIGHT_BANDS; b++) begin
      csr_write_register(ADDR_WEIGHT + 64 * b, weight_value(2, b, 0));
      csr_write_register(ADDR_WEIGHT + 64 * b + 46, weight_value(2, b, 46));
    end
    queue_sync();
    for (int phase = 0; phase < 3; phase++) begin
      int dr2_max;
      int eta_edge[3];
      boundary_config(phase, dr2_max, eta_edge);
      for (int i = 0; i < 4; i++) begin
        queue_event(boundary_event(number, dr2_max, eta_edge));
        number = (number + 1) % 65536;
      end
      settle($sformatf("boundary phase %0d (DR2_MAX %0d)", phase, dr2_max));
    end

    // Small sums, with band 0 everywhere and no vertex priority, so that the
    // weight follows the lowest log indices of every vertex
    csr_write_register(ADDR_DR2_MAX, 8403);
    csr_write_register(ADDR_DR2_MIN, 16);
    csr_write_register(ADDR_RANK_SHIFT, 12'h688);
    csr_write_register(ADDR_VERTEX_PRIO, 0);
    for (int i = 0; i < 3; i++) csr_write_register(ADDR_ETA_EDGE + i, 4095);
    queue_event(small_sum_event(number, active_config));
    number = (number + 1) % 65536;
    settle("small sums near single neutrals");
    csr_check(ADDR_LINK_DROP);
    csr_check(ADDR_VTX_DROP);
    check_counters(6'b100100, (1 << PAIR_DROP) | (1 << EVENTS));
    report_corners();
  endtask

  // Print how often the stimulus reached the corners it aims at
  task automatic report_corners();
    int cut_pairs;
    int over_pairs;
    int wrapped_pairs;
    int saturated_sums;
    int halo_edges;
    cut_pairs = 0;
    over_pairs = 0;
    wrapped_pairs = 0;
    saturated_sums = 0;
    halo_edges = 0;
    foreach (epochs[e])
      for (int k = 0; k < LINKS; k++) begin
        result_list list;
        word_list words;
        list = epochs[e].model.results[k];
        foreach (list.items[i]) begin
          cut_pairs += list.items[i].cut_pairs;
          over_pairs += list.items[i].over_pairs;
          wrapped_pairs += list.items[i].wrapped_pairs;
          saturated_sums += list.items[i].saturated_sums;
        end
        words = epochs[e].model.link_words[k];
        foreach (words.items[i])
          if (!words.items[i][64] && words.items[i][37]) begin
            int offset;
            offset = (int'(words.items[i][36:26]) - 240 * k + 1440) % 1440;
            if (offset == 91 || offset == 92 || offset == 147 || offset == 148) halo_edges++;
          end
      end
    $display("  corners: %0d pairs at DR2_MAX, %0d at DR2_MAX + 1, %0d across the phi wrap, %0d saturated sums, %0d charged at halo edges",
             cut_pairs, over_pairs, wrapped_pairs, saturated_sums, halo_edges);
  endtask

  // Test: output back-pressure with long stretches of ready low
  task automatic test_backpressure();
    int number;
    int eta_edge[3] = '{344, 573, 688};
    number = urange(0, 65535);
    ready_mode = 2;
    gap_percent = 5;
    csr_write_register(ADDR_DR2_MAX, 8424);
    program_weights(5, 4'b0001, 26, 46, 4);
    queue_sync();
    for (int i = 0; i < 6; i++) begin
      queue_event(boundary_event(number, 8424, eta_edge, 24, 64));
      number = (number + 1) % 65536;
    end
    settle("back-pressured events", 40000);
    check_counters(6'b001000, 1 << EVENTS);
  endtask

  // Test: lane choice, readout overlap and forwarding
  task automatic test_lanes();
    stimulus_event event_data;
    int number;
    int group_bin[4] = '{0, 2, 5, 7};
    number = urange(0, 60000);
    ready_mode = 0;

    // Band 0 only, every index near saturation
    for (int i = 0; i < 3; i++) csr_write_register(ADDR_ETA_EDGE + i, 4095);
    program_weights(7, 4'b0001, 36, 46);
    queue_sync();

    // One neutral in every bin of the sector, then two
    for (int copies = 1; copies <= 2; copies++) begin
      event_data = new(number);
      number++;
      for (int k = 0; k < LINKS; k++) begin
        for (int c = 0; c < copies; c++)
          for (int b = 0; b < 16; b++)
            event_data.add_neutral(k, urange(1, 3000), bin_eta(b / 2), (b % 2) ? urange(120, 239) : urange(0, 119));
        for (int i = 0; i < 12; i++) event_data.add_charged(k, urange(100, 8000), bin_eta(urange(0, 7)), urange(0, 239));
        event_data.interleave(k);
      end
      queue_event(event_data);
    end

    // 128 neutrals crowded into two bins
    event_data = new(number);
    number++;
    for (int k = 0; k < LINKS; k++) begin
      for (int i = 0; i < 128; i++) event_data.add_neutral(k, urange(1, 3000), bin_eta(3 + (i % 2) * 3), urange(0, 119));
      for (int i = 0; i < 6; i++) event_data.add_charged(k, urange(100, 8000), bin_eta(3), urange(92, 147));
      event_data.interleave(k);
    end
    queue_event(event_data);

    // Same neutral again after 1, 2, 3 and 4 cycles: groups of 8, 16, 24 and
    // 32 neutrals in one bin each, six charged candidates in a row per group,
    // every third one at full pt so that sums saturate
    event_data = new(number);
    number++;
    for (int k = 0; k < LINKS; k++) begin
      for (int g = 0; g < 4; g++)
        for (int i = 0; i < 8 * (g + 1); i++)
          event_data.add_neutral(k, urange(500, 3000), bin_eta(group_bin[g]), urange(40, 60));
      for (int g = 0; g < 4; g++)
        for (int i = 0; i < 6; i++)
          event_data.add_charged(k, (i % 3 == 0) ? 16383 : urange(1000, 6000),
                                 -512 + 128 * group_bin[g] + urange(40, 80), urange(92, 147));
    end
    queue_event(event_data);

    // A full event followed at once by a short one, so readout overlaps dispatch
    queue_event(full_event(number));
    number++;
    event_data = new(number);
    number++;
    for (int k = 0; k < LINKS; k++) begin
      for (int i = 0; i < 5; i++) event_data.add_neutral(k, urange(1, 3000), bin_eta(urange(0, 7)), urange(0, 239));
      for (int i = 0; i < 3; i++) event_data.add_charged(k, urange(100, 8000), bin_eta(urange(0, 7)), urange(0, 239));
      event_data.interleave(k);
    end
    queue_event(event_data);
    settle("crowded bins, forwarding, readout overlap");
    check_counters(6'b111111, 1 << NEUTRAL_DROP);
  endtask

  // Sparse event: the first neutrals of one bin land at entry 0 of each lane
  function automatic stimulus_event sparse_event(int number, int neutrals);
    stimulus_event event_data;
    event_data = new(number);
    for (int k = 0; k < LINKS; k++) begin
      for (int i = 0; i < neutrals; i++) event_data.add_neutral(k, urange(1, 3000), bin_eta(4), urange(0, 119));
      for (int i = 0; i < 4; i++) event_data.add_charged(k, urange(100, 8000), bin_eta(4), urange(92, 147));
      event_data.interleave(k);
    end
    return event_data;
  endfunction

  // Test: slot reuse with outputs held, same-parity numbers, stale entries, refill pace
  task automatic test_slots();
    ready_mode = 3;
    program_weights(9, 4'b0001, 30, 46, 2);
    queue_sync();
    queue_event(sparse_event(18, 8));
    queue_event(full_event(36));
    queue_event(full_event(54));
    queue_event(sparse_event(72, 10));
    queue_event(sparse_event(90, 3));
    $display("  events 18, 36, 54, 72 and 90 queued with every output held not ready");
    wait_cycles(3000);
    ready_mode = 0;
    settle("slot reuse");
    check_counters(6'b000001, 1 << EVENTS);
    check_charged_burst(91, 6);
    check_refill_pace(97, 5);
  endtask

  // Events of 128 own charged candidates and nothing else, offered back to
  // back. The output reads one store while the dispatcher reads the next
  // event from the other, so a link is held only by the event's 128 words and
  // its 16 readout tokens at eight-cycle spacing. 300 cycles an event allows
  // for the lane and weight pipelines after the last token.
  localparam int CHARGED_BURST_PERIOD = 300;

  task automatic check_charged_burst(int first, int count);
    for (int i = 0; i < count; i++) begin
      stimulus_event event_data;
      event_data = new(first + i);
      for (int k = 0; k < LINKS; k++)
        for (int c = 0; c < STORE_DEPTH; c++)
          event_data.add_charged(k, urange(100, 8000), bin_eta(urange(0, 7)), urange(92, 147));
      queue_event(event_data);
    end
    settle("charged-only events back to back");

    // Mean spacing of the trailers, leaving out the first event
    for (int k = 0; k < LINKS; k++) begin
      longint period;
      period = (link_done[(first + count - 1) * LINKS + k] - link_done[(first + 1) * LINKS + k]) / (count - 2);
      $display("  out%0d: %0d cycles an event", k, period);
      if (period > CHARGED_BURST_PERIOD)
        fail($sformatf("out%0d took %0d cycles an event for charged-only events, more than %0d", k, period,
                       CHARGED_BURST_PERIOD));
    end
  endtask

  // Full events, each followed by an empty one, offered back to back. The
  // empty event holds the other store, so each full event fills the store
  // that the previous full event has just left, entry by entry behind its
  // readout tokens. 800 cycles an event allows for 512 of dispatch, 14 of
  // lane drain and 224 own words taken one a cycle, with the fill and output
  // pipelines.
  localparam int REFILL_PERIOD = 800;

  task automatic check_refill_pace(int first, int pairs);
    for (int i = 0; i < pairs; i++) begin
      stimulus_event empty;
      empty = new(first + 2 * i + 1);
      queue_event(full_event(first + 2 * i));
      queue_event(empty);
    end
    settle("full events behind empty ones, back to back");

    // Mean spacing of the full events' trailers, leaving out the first pair
    for (int k = 0; k < LINKS; k++) begin
      longint period;
      period = (link_done[(first + 2 * (pairs - 1)) * LINKS + k] - link_done[(first + 2) * LINKS + k]) / (pairs - 2);
      $display("  out%0d: %0d cycles a full event behind an empty one", k, period);
      if (period > REFILL_PERIOD)
        fail($sformatf("out%0d took %0d cycles a full event behind an empty one, more than %0d", k, period,
                       REFILL_PERIOD));
    end
  endtask

  // Small event for the alignment cases
  function automatic stimulus_event small_event(int number);
    stimulus_event event_data;
    event_data = new(number);
    for (int k = 0; k < LINKS; k++) begin
      int neutrals;
      int charged;
      neutrals = urange(0, 4);
      charged = urange(0, 4);
      for (int i = 0; i < neutrals; i++) event_data.add_neutral(k, urange(1, 3000), bin_eta(urange(2, 5)), urange(0, 239));
      for (int i = 0; i < charged; i++) event_data.add_charged(k, urange(100, 8000), bin_eta(urange(2, 5)), urange(0, 239));
    end
    return event_data;
  endfunction

  // Test: event numbers, drops and empty events
  task automatic test_alignment();
    stimulus_event event_data;
    csr_write_register(ADDR_WEIGHT, 200);
    queue_sync();
    queue_event(small_event(65533));
    queue_event(small_event(65534));

    // Header of link 2 ahead of the vertex word, then its own late copy
    event_data = small_event(65535);
    event_data.header_number[2] = 0;
    queue_event(event_data);
    queue_event(small_event(0));

    // Trailer number that differs from the header
    event_data = small_event(1);
    event_data.trailer_number[1] = 999;
    queue_event(event_data);

    // Link 4 drops an event
    event_data = small_event(2);
    event_data.skip[4] = 1'b1;
    queue_event(event_data);

    // Missing vertex word
    event_data = small_event(3);
    event_data.send_vertex = 1'b0;
    queue_event(event_data);
    queue_event(small_event(4));

    // Vertex word that no link uses
    event_data = small_event(5);
    for (int k = 0; k < LINKS; k++) event_data.skip[k] = 1'b1;
    queue_event(event_data);
    queue_event(small_event(6));

    // Numbers far apart, all of one parity
    queue_event(small_event(18));
    queue_event(small_event(36));
    queue_event(small_event(54));

    // Empty event on every link
    event_data = new(55);
    queue_event(event_data);
    queue_event(small_event(56));

    // An event that only link 0 sends; the others stand in with empty events
    event_data = small_event(57);
    for (int k = 1; k < LINKS; k++) event_data.skip[k] = 1'b1;
    queue_event(event_data);
    queue_event(small_event(58));
    settle("alignment cases");
    check_link_counters();
    check_counters(6'b010100, 1 << EVENTS);
  endtask

  // Test: every per-event capacity, exceeded and exactly met
  task automatic test_capacity();
    stimulus_event event_data;
    int number;
    number = urange(0, 60000);
    program_weights(13, 4'b0011, 30, 46, 4);
    queue_sync();

    // Sector 1 takes 100 own candidates and 50 copies from sector 0 only, so
    // the copies it keeps are the first 28 and the outcome is deterministic.
    // Sector 2 gets 140 neutrals. Sector 3 has 36 candidates against 16
    // neutrals a lane (576 pairs a lane). Sector 4 has 96 candidates without
    // neighbours ahead of 32 with 16 a lane (608 dispatch cycles).
    event_data = new(number);
    number++;
    for (int i = 0; i < 50; i++) event_data.add_charged(0, urange(100, 8000), bin_eta(3), urange(148, 239));
    for (int i = 0; i < 100; i++) event_data.add_charged(1, urange(100, 8000), bin_eta(urange(2, 4)), urange(92, 147));
    for (int i = 0; i < 40; i++) event_data.add_neutral(1, urange(1, 3000), bin_eta(3), urange(0, 239));
    for (int i = 0; i < 140; i++) event_data.add_neutral(2, urange(1, 3000), bin_eta(urange(0, 7)), urange(0, 239));
    for (int i = 0; i < 10; i++) event_data.add_charged(2, urange(100, 8000), bin_eta(urange(0, 7)), urange(92, 147));
    for (int i = 0; i < 128; i++) event_data.add_neutral(3, urange(1, 3000), bin_eta(1), urange(0, 119));
    for (int i = 0; i < 36; i++) event_data.add_charged(3, urange(100, 8000), bin_eta(1), urange(92, 147));
    for (int i = 0; i < 128; i++) event_data.add_neutral(4, urange(1, 3000), bin_eta(1), urange(0, 119));
    for (int i = 0; i < 96; i++) event_data.add_charged(4, urange(100, 8000), bin_eta(6), urange(92, 147));
    for (int i = 0; i < 32; i++) event_data.add_charged(4, urange(100, 8000), bin_eta(1), urange(92, 147));
    for (int k = 0; k < LINKS; k++) event_data.interleave(k);
    queue_event(event_data);
    settle("capacities exceeded");
    csr_check(ADDR_ENGINE + 16 * 1 + HALO_LOST);
    csr_check(ADDR_ENGINE + 16 * 2 + NEUTRAL_DROP);
    csr_check(ADDR_ENGINE + 16 * 3 + PAIR_DROP);
    csr_check(ADDR_ENGINE + 16 * 4 + PAIR_DROP);
    csr_check(ADDR_ENGINE + 16 * 4 + DISPATCH_CAP);

    // The same capacities exactly met: 128 charged, 128 neutrals, 512 pairs, 600 cycles
    event_data = new(number);
    number++;
    for (int i = 0; i < 28; i++) event_data.add_charged(0, urange(100, 8000), bin_eta(3), urange(148, 239));
    for (int i = 0; i < 100; i++) event_data.add_charged(1, urange(100, 8000), bin_eta(urange(2, 4)), urange(92, 147));
    for (int i = 0; i < 128; i++) event_data.add_neutral(2, urange(1, 3000), bin_eta(urange(0, 7)), urange(0, 239));
    for (int i = 0; i < 128; i++) event_data.add_neutral(3, urange(1, 3000), bin_eta(1), urange(0, 119));
    for (int i = 0; i < 32; i++) event_data.add_charged(3, urange(100, 8000), bin_eta(1), urange(92, 147));
    for (int i = 0; i < 128; i++) event_data.add_neutral(4, urange(1, 3000), bin_eta(1), urange(0, 119));
    for (int i = 0; i < 88; i++) event_data.add_charged(4, urange(100, 8000), bin_eta(6), urange(92, 147));
    for (int i = 0; i < 32; i++) event_data.add_charged(4, urange(100, 8000), bin_eta(1), urange(92, 147));

    // One cycle over the dispatch cap in sector 5
    for (int i = 0; i < 128; i++) event_data.add_neutral(5, urange(1, 3000), bin_eta(1), urange(0, 119));
    for (int i = 0; i < 89; i++) event_data.add_charged(5, urange(100, 8000), bin_eta(6), urange(92, 147));
    for (int i = 0; i < 32; i++) event_data.add_charged(5, urange(100, 8000), bin_eta(1), urange(92, 147));
    for (int k = 0; k < LINKS; k++) event_data.interleave(k);
    queue_event(event_data);

    // Copies from both sides into a full store: which copies stay is free, so
    // only own words, counters and neutrals out of the copies' reach are exact
    event_data = new(number);
    number++;
    for (int i = 0; i < 30; i++) event_data.add_charged(3, urange(100, 8000), bin_eta(2), urange(148, 239));
    for (int i = 0; i < 30; i++) event_data.add_charged(5, urange(100, 8000), bin_eta(5), urange(0, 91));
    for (int i = 0; i < 90; i++) event_data.add_charged(4, urange(100, 8000), bin_eta(urange(0, 7)), urange(92, 147));
    for (int i = 0; i < 60; i++) event_data.add_neutral(4, urange(1, 3000), bin_eta(urange(0, 7)), urange(0, 239));
    for (int k = 0; k < LINKS; k++) event_data.interleave(k);
    queue_event(event_data);

    // Copies only, from both sides of engine 4 while it still dispatches its
    // capped event, so its halo receiver fills to the early stop and then
    // takes every word in flight. A receiver that stops one word late
    // overflows here, and a neutral beside each copy shows a copy lost or
    // repeated.
    event_data = new(number);
    number++;
    for (int i = 0; i < 12; i++) begin
      int eta;
      eta = -660 + 120 * i;
      event_data.add_charged(3, urange(100, 8000), eta, urange(200, 239));
      event_data.add_charged(5, urange(100, 8000), eta, urange(0, 40));
      event_data.add_neutral(4, urange(1000, 3000), eta + urange(-3, 3), urange(0, 10));
      event_data.add_neutral(4, urange(1000, 3000), eta + urange(-3, 3), urange(229, 239));
    end
    queue_event(event_data);
    settle("capacities met, copies lost from both sides, copies held at an early stop");
    check_counters(6'b011110, 4'b1111);
    csr_check(ADDR_ENGINE + 16 * 5 + DISPATCH_CAP);
  endtask

  // Traffic for the reset tests: link 0 sends empty events so that it runs ahead
  task automatic queue_reset_traffic(inout int number, input int count);
    int eta_edge[3] = '{344, 573, 688};
    for (int i = 0; i < count; i++) begin
      stimulus_event event_data;
      event_data = boundary_event(number, 8403, eta_edge, 20, 40);
      event_data.clear(0);
      queue_event(event_data);
      number = (number + 1) % 65536;
    end
  endtask

  // Read ID and SCRATCH at once after a reset ends
  task automatic access_after_reset(logic [31:0] scratch_expected, bit any_scratch = 1'b0);
    logic [31:0] value;
    csr_read_register(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h after reset", value));
    csr_read_register(ADDR_SCRATCH, value);
    if (!any_scratch && value !== scratch_expected)
      fail($sformatf("SCRATCH reads 0x%08h after reset, expected 0x%08h", value, scratch_expected));
  endtask

  // Test: core reset alone, both resets together, and in each cycle of a register transfer
  task automatic test_core_reset();
    int number;
    logic [31:0] value;
    bit completed;
    number = 1000;
    ready_mode = 1;
    queue_sync();
    queue_reset_traffic(number, 4);

    // Hold the outputs not ready from the first trailer on link 1, so that
    // every output link has a word waiting when the reset is asserted
    while (epochs[$].input_trailers[1] < 1) begin
      @(posedge clk);
      if (senders_idle()) fail("traffic ended before the first trailer on link 1");
    end
    ready_mode = 3;

    // Reset at the minimum length when link 0 has finished an event that the
    // others are still sending, with a read of ID pending
    while (!(epochs[$].input_trailers[0] > epochs[$].input_trailers[1] && epochs[$].input_trailers[1] >= 2 &&
             rgn_valid[1] && !rgn_last[1] && out_valid == '1)) begin
      @(posedge clk);
      if (senders_idle()) fail("traffic ended before the reset point");
    end
    $display("  core reset with link 0 ahead (link trailers %0d and %0d), every output offering, a read of ID pending",
             epochs[$].input_trailers[0], epochs[$].input_trailers[1]);
    fork
      begin
        csr_transfer(1'b0, ADDR_ID, 0, value, completed);
        if (!completed || value !== ID_VALUE) fail($sformatf("read of ID across the core reset gave 0x%08h", value));
      end
      begin
        #(25.0);
        core_reset(16, 0.05);
      end
    join
    ready_mode = 1;
    queue_reset_traffic(number, 2);
    access_after_reset(0);
    settle("core reset in mid-traffic");
    check_link_counters();
    check_counters(6'b000011, 1 << EVENTS);

    // Both resets together, in mid-traffic
    queue_reset_traffic(number, 3);
    wait_cycles(600);
    $display("  both resets together");
    fork
      core_reset(120, 0.21);
      register_port_reset(4, 0.77);
    join
    queue_reset_traffic(number, 2);
    access_after_reset(0);
    settle("both resets in mid-traffic");
    csr_check(ADDR_LINK_DROP + 1);

    // Core reset alone, then both, at each register port cycle of a write; a
    // write pending across the core reset may land after the reset values
    for (int both = 0; both < 2; both++)
      for (int offset = 0; offset < 8; offset++) begin
        logic [31:0] pattern;
        pattern = $urandom();
        fork
          begin
            logic [31:0] unused;
            csr_transfer(1'b1, ADDR_SCRATCH, pattern, unused, completed);
            if (!both && !completed) fail("write across a core reset was not acknowledged");
          end
          begin
            repeat (offset) @(posedge csr_clk);
            #(2.9 + offset);
            fork
              core_reset(both ? 120 : 16, 0.13);
              if (both) register_port_reset(4, 0.31);
            join
          end
        join
        csr_read_register(ADDR_SCRATCH, value);
        if (value !== 0 && value !== pattern)
          fail($sformatf("SCRATCH reads 0x%08h after a write across reset, expected 0 or 0x%08h", value, pattern));
      end
    access_after_reset(0, 1'b1);
    $display("  resets at each cycle of a register transfer done");
    register_crossing("read");
  endtask

  // Test: register port reset alone, and requests made during it
  task automatic test_csr_reset();
    int number;
    logic [31:0] value;
    number = 2000;
    ready_mode = 0;
    csr_write_register(ADDR_SCRATCH, 32'h1234_5678);
    queue_sync();
    queue_reset_traffic(number, 4);
    wait_cycles(500);

    // Alone in mid-traffic, during a read
    fork
      begin
        logic [31:0] unused;
        bit completed;
        csr_transfer(1'b0, ADDR_DR2_MAX, 0, unused, completed);
      end
      begin
        #(45.0);
        register_port_reset(4, 2.2);
      end
    join
    access_after_reset(32'h1234_5678);
    settle("register port reset in mid-traffic");

    // A request held during the reset is not taken
    @(posedge csr_clk);
    #(1.0);
    csr_rst_n = 1'b0;
    csr_req = 1'b1;
    csr_write = 1'b1;
    csr_addr = ADDR_SCRATCH;
    csr_wdata = 32'hDEAD_BEEF;
    repeat (4) @(posedge csr_clk);
    #(1.0);
    csr_req = 1'b0;
    @(posedge csr_clk);
    #(1.0);
    csr_rst_n = 1'b1;
    access_after_reset(32'h1234_5678);

    // At each cycle of a write; the write may or may not land
    for (int offset = 0; offset < 9; offset++) begin
      logic [31:0] pattern;
      pattern = $urandom();
      fork
        begin
          logic [31:0] unused;
          bit completed;
          csr_transfer(1'b1, ADDR_SCRATCH, pattern, unused, completed);
        end
        begin
          repeat (offset) @(posedge csr_clk);
          register_port_reset(4, 0.4 + offset * 1.7);
        end
      join
      csr_read_register(ADDR_SCRATCH, value);
      if (value !== 32'h1234_5678 && value !== pattern)
        fail($sformatf("SCRATCH reads 0x%08h after an interrupted write", value));
      if (value === pattern) csr_write_register(ADDR_SCRATCH, 32'h1234_5678);
    end
    access_after_reset(32'h1234_5678);
    $display("  register port reset at each cycle of a write done");
  endtask

  // Core reset of minimum length, the given number of clk cycles from now
  task automatic core_reset_after(int cycles);
    repeat (cycles) @(posedge clk);
    core_reset(16, 0.13);
  endtask

  // Read with a core reset that starts the given number of clk cycles after the request edge
  task automatic read_across_reset(logic [15:0] addr, int offset, output logic [31:0] value);
    bit completed;
    fork
      csr_transfer(1'b0, addr, 32'd0, value, completed);
      begin
        @(posedge csr_req);
        @(posedge csr_clk);
        core_reset_after(offset);
      end
    join
  endtask

  // Write, leave another write on the bus as csr_req falls, and start a core
  // reset the given number of clk cycles after csr_ack rises
  task automatic write_then_leave(logic [15:0] addr, logic [31:0] data, logic [15:0] idle_addr,
                                  logic [31:0] idle_data, int offset);
    fork
      begin
        logic [31:0] unused;
        bit completed;
        csr_transfer(1'b1, addr, data, unused, completed);
      end
      begin
        @(negedge csr_req);
        csr_write = 1'b1;
        csr_addr = idle_addr;
        csr_wdata = idle_data;
      end
      begin
        @(posedge csr_ack);
        core_reset_after(offset);
      end
    join
  endtask

  // Set the port flops to a write request that csr_req never made, through
  // the power-up bench (tb/puppi_power_tb.sv), which alone reaches inside
  // the design. Call between csr_clk edges: the flops keep the values until
  // their next edge.
  bit plant_port = 1'b0;
  bit plant_sampled = 1'b0;
  bit planted = 1'b0;

  task automatic plant_request(bit sampled);
    port_unsettled = 1'b1;
    planted = 1'b0;
    plant_sampled = sampled;
    plant_port = 1'b1;
    #1.5;
    plant_port = 1'b0;
    if (!planted) fail("no port state was set: the power_up test runs only in the power-up bench");
  endtask

  // Core resets in the request ("read") or the release ("release") of
  // register accesses
  task automatic register_crossing(string part);
    puppi_config defaults;
    logic [15:0] sweep_addr[2] = '{ADDR_VERTEX_PRIO, ADDR_WEIGHT + 64 * 2 + 17};
    logic [31:0] sweep_value[2] = '{32'h0000_00C3, 32'h0000_00B5};
    logic [31:0] held[2];
    logic [15:0] idle_addr;
    logic [31:0] idle_data;
    logic [31:0] value;
    bit completed;
    int read_step;
    int release_step;
    int read_cycles;
    int release_cycles;
    int reads;
    int releases;
    realtime ack_rise;
    realtime request_fall;

    defaults = new();
    idle_addr = ADDR_ETA_EDGE + 2;
    idle_data = 32'h7EBD_7722;
    // +crossing=all runs both parts in one run
    void'($value$plusargs("crossing=%s", part));
    if (!$value$plusargs("read_step=%d", read_step)) read_step = 1;
    if (!$value$plusargs("release_step=%d", release_step)) release_step = 1;
    bound_check = 1'b1;

    // Time a plain write and read of VERTEX_PRIO for the sweep windows
    fork
      csr_transfer(1'b1, ADDR_VERTEX_PRIO, sweep_value[0], value, completed);
      begin
        @(posedge csr_ack);
        ack_rise = $realtime;
        @(negedge csr_req);
        request_fall = $realtime;
      end
    join
    csr_read_register(ADDR_VERTEX_PRIO, value);
    if (value !== sweep_value[0]) fail($sformatf("VERTEX_PRIO reads 0x%08h, expected 0x%08h", value, sweep_value[0]));
    read_cycles = int'($ceil((ack_time - request_time) / period_ns));
    release_cycles = int'($ceil((request_fall + 40.0 - ack_rise) / period_ns));
    held[0] = sweep_value[0];
    held[1] = defaults.read(sweep_addr[1]);
    $display("  a read takes %0d clk cycles from its request edge to csr_ack; a release takes %0d from csr_ack to two csr_clk cycles after csr_req falls",
             read_cycles, release_cycles);

    // Each step releases a write with an unrequested write of ETA_EDGE2 on the
    // bus and a core reset in the release, then reads the written register
    // with a core reset in the read. The register alternates between
    // VERTEX_PRIO and a weight. Steps of 1 reach every clk cycle; larger
    // ones (+read_step=3 +release_step=2) give a shorter run.
    reads = (part == "all" || part == "read") ? (read_cycles + read_step - 1) / read_step : 0;
    releases = (part == "all" || part == "release") ? (release_cycles + release_step - 1) / release_step : 0;
    for (int i = 0; i < reads || i < releases; i++) begin
      int r;
      logic [31:0] reset_value;
      r = i % 2;
      reset_value = defaults.read(sweep_addr[r]);

      // Release a write with a core reset
      if (i < releases) begin
        write_then_leave(sweep_addr[r], sweep_value[r], idle_addr, idle_data, i * release_step);
        held[r] = sweep_value[r];
        held[1 - r] = defaults.read(sweep_addr[1 - r]);
        csr_read_register(idle_addr, value);
        if (value !== defaults.read(idle_addr))
          fail($sformatf("ETA_EDGE2 reads 0x%08h after a core reset %0d clk cycles after csr_ack of a write, with an unrequested write of 0x%08h on the bus; expected 0x%08h",
                         value, i * release_step, idle_data, defaults.read(idle_addr)));
      end

      // Read the register back
      if (i < reads) begin
        read_across_reset(sweep_addr[r], i * read_step, value);
        if (value !== held[r] && value !== reset_value)
          fail($sformatf("0x%04h reads 0x%08h with a core reset %0d clk cycles after the request edge, expected 0x%08h or 0x%08h",
                         sweep_addr[r], value, i * read_step, held[r], reset_value));
      end else begin
        csr_read_register(sweep_addr[r], value);
        if (value !== held[r] && value !== reset_value)
          fail($sformatf("0x%04h reads 0x%08h after a core reset in the release of its write, expected 0x%08h or 0x%08h",
                         sweep_addr[r], value, held[r], reset_value));
      end
      held[0] = defaults.read(sweep_addr[0]);
      held[1] = defaults.read(sweep_addr[1]);
    end
    if (reads > 0)
      $display("  %0d reads, each with a core reset, every %0d clk cycles from the request edge to csr_ack", reads, read_step);
    if (releases > 0)
      $display("  %0d write releases, each with a core reset, every %0d clk cycles from csr_ack", releases, release_step);

    $display("  csr_ack after a reset: at most %0d csr_clk cycles from the first edge after the reset (bound 8)",
             worst_resume);
  endtask

  // Test: a request left in the port flops at power-up, which csr_req never
  // made, with the resets in sequence. Runs in the power-up bench only.
  task automatic test_power_up();
    puppi_config defaults;
    logic [31:0] value;
    string first_reset;
    defaults = new();
    bound_check = 1'b1;
    // The port's reset synchronizer releases at the second csr_clk edge
    // after csr_rst_n rises
    repeat (3) @(posedge csr_clk);
    // A request in the port flops that csr_req never made, as power-up or a
    // scan shift may leave it: core reset first, then the register port reset
    // 40 ns later, and the other order
    for (int order = 0; order < 2; order++)
      for (int sampled = 1; sampled >= 0; sampled--) begin
        @(negedge csr_clk);
        if (order == 0) begin
          first_reset = "core";
          rst_n = 1'b0;
          plant_request(sampled);
          repeat (16) @(posedge clk);
          #0.13;
          rst_n = 1'b1;
          #40.0;
          csr_rst_n = 1'b0;
          repeat (4) @(posedge csr_clk);
          #1.3;
          csr_rst_n = 1'b1;
        end else begin
          first_reset = "register port";
          plant_request(sampled);
          #4.0;
          csr_rst_n = 1'b0;
          repeat (4) @(posedge csr_clk);
          #1.3;
          csr_rst_n = 1'b1;
          #40.0;
          rst_n = 1'b0;
          repeat (16) @(posedge clk);
          #0.13;
          rst_n = 1'b1;
        end
        csr_read_register(ADDR_DR2_MIN, value);
        if (value !== defaults.read(ADDR_DR2_MIN))
          fail($sformatf("DR2_MIN reads 0x%08h after a request left in the port flops and both resets (%s first), expected 0x%08h",
                         value, first_reset, defaults.read(ADDR_DR2_MIN)));
        csr_read_register(ADDR_VERTEX_PRIO, value);
        if (value !== defaults.read(ADDR_VERTEX_PRIO))
          fail($sformatf("VERTEX_PRIO reads 0x%08h after both resets, expected 0x%08h", value, defaults.read(ADDR_VERTEX_PRIO)));
        $display("  request left in the port flops (csr_req sampled %0d), %s reset first: no write reached DR2_MIN",
                 sampled, first_reset);
      end

    $display("  csr_ack after a reset: at most %0d csr_clk cycles from the first edge after the reset (bound 8)",
             worst_resume);
  endtask

  // Test: register map, late address, accesses during traffic, weight change between events
  task automatic test_registers();
    logic [31:0] value;
    int number;
    logic [15:0] quiet[] = '{16'h0002, 16'h0027, 16'h012F, 16'h0205, 16'h0260};
    number = urange(0, 60000);

    // Reset values, then every bit written
    csr_check(ADDR_ID);
    for (int addr = ADDR_DR2_MAX; addr <= ADDR_ETA_EDGE + 2; addr++) csr_check(addr);
    csr_check(ADDR_WEIGHT + 64 * 3 + 46);
    for (int addr = ADDR_DR2_MAX; addr <= ADDR_ETA_EDGE + 2; addr++) begin
      csr_write_register(addr, 32'hFFFF_FFFF);
      csr_check(addr);
    end
    csr_write_register(ADDR_SCRATCH, 32'hFFFF_FFFF);
    csr_check(ADDR_SCRATCH);

    // Read-only, counters and unlisted addresses
    csr_write_register(ADDR_ID, 32'h0);
    csr_check(ADDR_ID);
    csr_write_register(ADDR_WEIGHT + 64 * 2 + 15, 32'hFFFF_FFFF);
    csr_check(ADDR_WEIGHT + 64 * 2 + 15);
    csr_write_register(ADDR_WEIGHT + 15, 32'h0000_0155);
    csr_check(ADDR_WEIGHT + 15);
    foreach (quiet[i]) begin
      csr_write_register(quiet[i], 32'hFFFF_FFFF);
      csr_check(quiet[i]);
    end
    csr_write_register(ADDR_LINK_DROP, 32'h55);
    csr_write_register(ADDR_ENGINE + 16 * 3 + EVENTS, 32'h55);
    csr_check(ADDR_LINK_DROP);
    csr_check(ADDR_ENGINE + 16 * 3 + EVENTS);

    // Restore the cut, then write with the address settling 7.9 ns after the
    // edge; rank shifts stay at 7 and every neutral stays in band 0
    csr_write_register(ADDR_DR2_MAX, 8403);
    csr_write_register(ADDR_DR2_MIN, 16);
    csr_write_register(ADDR_VERTEX_PRIO, 8'hE4);
    begin
      logic [31:0] unused;
      bit completed;
      csr_transfer(1'b1, ADDR_SCRATCH, 32'hA5A5_0F0F, unused, completed, 0.3, 7.9);
      if (completed) begin
        puppi_config next;
        next = active_config.copy();
        next.write(ADDR_SCRATCH, 32'hA5A5_0F0F);
        active_config = next;
      end
      csr_transfer(1'b0, ADDR_DR2_MAX, 0, value, completed, 0.3, 7.9);
      if (value !== 8403) fail($sformatf("late address read DR2_MAX as 0x%08h", value));
    end
    csr_check(ADDR_SCRATCH);

    // Accesses while events flow
    program_weights(17, 4'b0001, 30, 46, 2);
    queue_sync();
    for (int i = 0; i < 3; i++) queue_event(full_event((number + i) % 65536));
    number = (number + 3) % 65536;
    for (int i = 0; i < 4; i++) begin
      csr_read_register(ADDR_ENGINE + 16 * (i % LINKS) + EVENTS, value);
      csr_write_register(ADDR_SCRATCH, 32'h100 + i);
      csr_check(ADDR_SCRATCH);
      $display("  during traffic: EVENTS of engine %0d reads %0d", i % LINKS, value);
      if (value > 3) fail($sformatf("EVENTS of engine %0d reads %0d during 3 events", i % LINKS, value));
    end
    settle("events with register traffic");

    // A weight changed between two events
    for (int i = 30; i <= 46; i += 4) csr_write_register(ADDR_WEIGHT + i, weight_value(19, 0, i));
    queue_event(full_event(number));
    settle("event after a weight change");
    csr_check(ADDR_WEIGHT + 32);
    check_counters(6'b100001, 1 << EVENTS);

    // Core resets in the release of writes, with another command on the bus
    register_crossing("release");
  endtask

  // Test: no control output unknown after reset (four-state simulators)
  bit unknown_check = 1'b0;

  // Check from the first cycle after the core reset ends, with outputs held
  // not ready so that no handshake can mask an unknown valid
  always @(negedge clk)
    if (unknown_check && rst_n) begin
      if ($isunknown({rgn_ready, vtx_ready, out_valid, out_last, csr_ack}))
        fail_now($sformatf("control output unknown after reset: rgn_ready=%b vtx_ready=%b out_valid=%b out_last=%b csr_ack=%b",
                           rgn_ready, vtx_ready, out_valid, out_last, csr_ack));
      for (int k = 0; k < LINKS; k++)
        if (out_valid[k] && $isunknown(out_data[k])) fail_now($sformatf("out%0d_data unknown while valid", k));
    end

  task automatic test_reset_x();
    stimulus_event event_data;
    wait_cycles(200);

    // An empty first event, then a small one
    ready_mode = 0;
    queue_sync();
    event_data = new(7);
    queue_event(event_data);
    queue_event(small_event(8));
    settle("empty first event");
    unknown_check = 1'b0;
  endtask

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("timeout_us=%d", limit_us)) limit_us = 400;
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
  end

  initial begin
    epoch_record first;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    first = new();
    epochs.push_back(first);
    active_config = new();
    $display("puppi_tb: test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    if (test_name == "reset_x") begin
      ready_mode = 3;
      unknown_check = 1'b1;
    end
    power_on_reset();
    case (test_name)
      "workload":     test_workload();
      "boundary":     test_boundary();
      "halo_heavy":   test_halo_heavy();
      "backpressure": test_backpressure();
      "lanes":        test_lanes();
      "slots":        test_slots();
      "alignment":    test_alignment();
      "capacity":     test_capacity();
      "core_reset":   test_core_reset();
      "csr_reset":    test_csr_reset();
      "registers":    test_registers();
      "power_up":     test_power_up();
      "reset_x":      test_reset_x();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    finished = 1'b1;
    $display("%s finished at cycle %0d", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
