// Neutral table bench

`timescale 1ns / 1ps

module puppi_table_tb;

  import puppi_model_pkg::*;
  import puppi_tb_pkg::*;

  localparam int EVENTS = 4;
  localparam int CONE = 55;
  localparam int CLUSTER_SIDE = 5;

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

  initial begin
    #7.317;
    forever #10.0 csr_clk = ~csr_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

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
  string       test_name;
  int          seed;
  epoch_record record;
  puppi_config active_config;
  bit          finished = 1'b0;

  task automatic fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
      $finish;
    end
    #1000.0;
  endtask

  // Link senders: links 0 to 5, then the vertex link
  word_list    send_queue[LINKS + 1];
  logic        send_valid[LINKS + 1];
  logic        send_last[LINKS + 1];
  logic [63:0] send_data[LINKS + 1];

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

  // Offer each queued word until it moves, and record it for the model
  always @(posedge clk) begin
    for (int k = 0; k <= LINKS; k++) begin
      logic ready_now;
      ready_now = (k < LINKS) ? rgn_ready[k] : vtx_ready;
      if (send_valid[k] && ready_now) begin
        logic [64:0] word;
        word = send_queue[k].pop();
        if (k < LINKS) begin
          record.model.link_words[k].push(word);
        end else begin
          record.model.vertex_words.push_back(word[63:0]);
          record.model.vertex_config.push_back(active_config);
        end
      end
      if (send_valid[k] && !ready_now) begin
        send_valid[k] <= 1'b1;
      end else if (send_queue[k].size() > 0) begin
        logic [64:0] word;
        word = send_queue[k].get(0);
        send_valid[k] <= 1'b1;
        send_last[k] <= word[64];
        send_data[k] <= word[63:0];
      end else begin
        send_valid[k] <= 1'b0;
        send_last[k] <= 1'b0;
        send_data[k] <= '0;
      end
    end
  end

  // Take every output word
  always @(posedge clk)
    for (int k = 0; k < LINKS; k++) begin
      out_ready[k] <= 1'b1;
      if (out_valid[k] && out_ready[k]) record.observe(k, {out_last[k], out_data[k]});
    end

  // Register port writes
  task automatic csr_write_register(logic [15:0] addr, logic [31:0] data);
    bit acked;
    puppi_config next;
    @(posedge csr_clk);
    #1.0;
    csr_req = 1'b1;
    csr_write = 1'b1;
    csr_addr = addr;
    csr_wdata = data;
    acked = 1'b0;
    for (int t = 0; t < 400 && !acked; t++) begin
      @(negedge csr_clk);
      acked = csr_ack;
    end
    if (!acked) fail($sformatf("no csr_ack for the write of 0x%04h", addr));
    @(posedge csr_clk);
    #1.0;
    csr_req = 1'b0;
    for (int t = 0; t < 400 && csr_ack; t++) @(negedge csr_clk);
    if (csr_ack) fail($sformatf("csr_ack stayed high after the write of 0x%04h", addr));
    next = active_config.copy();
    next.write(addr, data);
    active_config = next;
  endtask

  // Bin-edge stimulus. Every sector has three eta boundaries between an odd
  // bin below and an even bin above (eta -256, 0 and 256), and a sector edge
  // is always a boundary between an odd phi bin and an even one. At each of
  // these corners a cluster of neutrals sits on one side, one charged
  // candidate of the same bins inside the cluster's cone, and one charged
  // candidate across both boundaries, a halo copy from the neighbouring
  // sector, also inside the cone. Inverting any bit of a cluster neutral's
  // stored eta or phi bin takes one of the two out of its neighbour bins.
  function automatic void build_event(int index, int number, word_list links[LINKS + 1]);
    for (int k = 0; k < LINKS; k++) begin
      int placed;
      links[k].push({1'b0, 48'd0, 16'(number)});

      // Charged candidates of both sector edges
      for (int b = 0; b < 3; b++) begin
        int boundary;
        int pt;
        boundary = -256 + 256 * b;
        pt = 1600 + 100 * index + 40 * b;
        links[k].push({1'b0, charged_word(pt, boundary + CONE, sector_phi(k, CONE), urange(-500, 500))});
        links[k].push({1'b0, charged_word(pt, boundary - CONE, sector_phi(k, 240 - CONE), urange(-500, 500))});
      end

      // Neutral clusters, 21 or 22 each, 128 a sector
      placed = 0;
      for (int cluster = 0; cluster < 6; cluster++) begin
        int boundary;
        int size;
        boundary = -256 + 256 * (cluster / 2);
        size = (cluster < 2) ? 22 : 21;
        for (int i = 0; i < size; i++) begin
          int along;
          int across;
          int pt;
          along = 1 + i % CLUSTER_SIDE;
          across = 1 + i / CLUSTER_SIDE;
          pt = 700 + 13 * placed + 50 * index;
          if (cluster % 2 == 0)
            links[k].push({1'b0, neutral_word(pt, boundary + across, sector_phi(k, along), placed)});
          else
            links[k].push({1'b0, neutral_word(pt, boundary - across, sector_phi(k, 240 - along), placed)});
          placed++;
        end
      end
      links[k].push({1'b1, 48'd0, 16'(number)});
    end
    links[LINKS].push({1'b0, vertex_word(number, 0, 0, 0, 0, 4'b0001)});
  endfunction

  // Output pt of a neutral with the dispatcher's neighbour test applied to the given bins
  function automatic logic [13:0] neutral_pt(logic [63:0] neutral, int neutral_eta_bin, int neutral_phi_bin,
                                             word_list charged, puppi_config cfg, output int pairs);
    logic [3:0][22:0] sums;
    sums = '0;
    pairs = 0;
    for (int c = 0; c < charged.size(); c++) begin
      logic [64:0] item;
      logic [63:0] word;
      logic [3:0][22:0] terms;
      int dr2;
      item = charged.get(c);
      word = item[63:0];
      if (bins_adjacent(bin_of(word), neutral_eta_bin * 4 + neutral_phi_bin) && pair_terms(word, neutral, cfg, terms, dr2)) begin
        pairs++;
        for (int v = 0; v < 4; v++) begin
          int total;
          total = int'(sums[v]) + int'(terms[v]);
          sums[v] = (total > SUM_MAX) ? 23'(SUM_MAX) : total[22:0];
        end
      end
    end
    return weighted_pt(neutral, sums, cfg);
  endfunction

  // Candidate i of an event on one link, past its header
  function automatic logic [63:0] candidate(word_list link, int i);
    logic [64:0] word;
    word = link.get(i + 1);
    return word[63:0];
  endfunction

  // Check that inverting any one bit of any neutral's stored bins changes its output
  task automatic check_stimulus(word_list links[LINKS + 1], output int neutrals);
    logic [64:0] vertex;
    vertex = links[LINKS].get(0);
    neutrals = 0;
    for (int k = 0; k < LINKS; k++) begin
      word_list charged;
      int low;
      int high;
      int count;

      // Collect the engine's charged words, own and halo copies
      charged = new();
      low = (k + LINKS - 1) % LINKS;
      high = (k + 1) % LINKS;
      for (int i = 0; i < links[k].size() - 2; i++)
        if (is_charged(candidate(links[k], i)))
          charged.push({1'b0, engine_word(candidate(links[k], i), vertex[63:0], 1'b0)});
      for (int i = 0; i < links[low].size() - 2; i++)
        if (halo_targets(candidate(links[low], i), low) == 2'b10)
          charged.push({1'b0, engine_word(candidate(links[low], i), vertex[63:0], 1'b1)});
      for (int i = 0; i < links[high].size() - 2; i++)
        if (halo_targets(candidate(links[high], i), high) == 2'b01)
          charged.push({1'b0, engine_word(candidate(links[high], i), vertex[63:0], 1'b1)});

      // Try every bit of every neutral's bins
      count = 0;
      for (int i = 0; i < links[k].size() - 2; i++) begin
        logic [63:0] neutral;
        logic [13:0] expected;
        int pairs;
        int flipped_pairs;
        neutral = candidate(links[k], i);
        if (is_charged(neutral)) continue;
        count++;
        expected = neutral_pt(neutral, eta_bin(neutral), phi_bin(neutral), charged, active_config, pairs);
        if (pairs != 2)
          fail($sformatf("sector %0d neutral %0d has %0d pairs in the cut, the stimulus needs 2", k, count, pairs));
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
          int eta_flipped;
          int phi_flipped;
          eta_flipped = (bit_index < 3) ? eta_bin(neutral) ^ (1 << bit_index) : eta_bin(neutral);
          phi_flipped = (bit_index < 3) ? phi_bin(neutral) : phi_bin(neutral) ^ (1 << (bit_index - 3));
          if (neutral_pt(neutral, eta_flipped, phi_flipped, charged, active_config, flipped_pairs) == expected)
            fail($sformatf("sector %0d neutral %0d keeps pt %0d with %s bit %0d of its bin inverted", k, count,
                           expected, (bit_index < 3) ? "eta" : "phi", bit_index % 3));
        end
      end
      if (count != LANES * LANE_DEPTH)
        fail($sformatf("sector %0d has %0d neutrals, the stimulus needs %0d", k, count, LANES * LANE_DEPTH));
      neutrals += count;
    end
  endtask

  // Name the table entry of an output word. Every entry of every event is
  // valid and no word is removed, so the neutrals follow the own charged
  // words in entry and lane order.
  function automatic string describe_word(int link, int index);
    for (int e = 0; e < record.model.results[link].size(); e++) begin
      puppi_engine_result result;
      int charged;
      result = record.model.results[link].get(e);
      if (index < result.words.size()) begin
        charged = 0;
        foreach (result.words[i])
          if (!result.words[i].last && is_charged(result.words[i].data)) charged++;
        if (result.words[index].last || index < charged) return $sformatf("event %0d, not a neutral", e);
        return $sformatf("event %0d of the run, a neutral of slot %0d, lane %0d, entry %0d", e, e % 2,
                         (index - charged) % LANES, (index - charged) / LANES);
      end
      index -= result.words.size();
    end
    return "beyond the expected words";
  endfunction

  // Scoreboard
  task automatic check_outputs(bit complete);
    record.model.compute();
    for (int k = 0; k < LINKS; k++) begin
      string problem;
      problem = record.compare(k, complete);
      if (problem != "") begin
        $display("  %s", problem);
        for (int i = 0; i < record.observed[k].size() && i < record.model.expected_count(k); i++) begin
          expect_t wanted;
          logic [64:0] seen;
          wanted = record.model.expected_word(k, i);
          seen = record.observed[k].get(i);
          if (seen != {wanted.last, wanted.data})
            fail($sformatf("out%0d word %0d, %s, has pt %0d, expected %0d", k, i, describe_word(k, i), seen[13:0],
                           wanted.data[13:0]));
        end
        fail(problem);
      end
    end
  endtask

  task automatic power_on_reset();
    #0.05;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #3.1;
    csr_rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // Test: bin-edge neutrals in every slot, lane and entry of every engine
  task automatic test_neutral_table();
    int first;
    int neutrals;
    longint start;
    first = urange(0, 65535);

    // Weight band 0 rises by 10 an index, so every change of a vertex-0 log index moves pt
    $display("  programming weight band 0");
    for (int i = 0; i < WEIGHT_INDICES; i++) csr_write_register(ADDR_WEIGHT + i, 30 + 10 * i);

    // A lone trailer ends the discard after the reset
    for (int k = 0; k < LINKS; k++) send_queue[k].push({1'b1, 64'd0});
    for (int e = 0; e < EVENTS; e++) begin
      word_list links[LINKS + 1];
      for (int k = 0; k <= LINKS; k++) links[k] = new();
      build_event(e, (first + e) % 65536, links);
      check_stimulus(links, neutrals);
      for (int k = 0; k <= LINKS; k++)
        for (int i = 0; i < links[k].size(); i++) send_queue[k].push(links[k].get(i));
      $display("  event %0d queued for slot %0d: %0d bin-edge neutrals, each with its output moved by any single bit of its stored bins",
               (first + e) % 65536, e % 2, neutrals);
    end

    // Wait for every trailer on every link
    start = cycle;
    for (int k = 0; k < LINKS; k++)
      while (record.output_trailers(k) < EVENTS) begin
        repeat (64) @(posedge clk);
        check_outputs(1'b0);
        if (cycle - start > 20000)
          fail($sformatf("out%0d gave %0d of %0d events", k, record.output_trailers(k), EVENTS));
      end
    repeat (64) @(posedge clk);
    check_outputs(1'b1);

    // Confirm the model filled every entry of both slots
    for (int k = 0; k < LINKS; k++) begin
      if (record.expected_trailers(k) != EVENTS)
        fail($sformatf("the model resolved %0d of %0d events on link %0d", record.expected_trailers(k), EVENTS, k));
      for (int e = 0; e < EVENTS; e++) begin
        puppi_engine_result result;
        result = record.model.results[k].get(e);
        if (result.stored_neutrals != LANES * LANE_DEPTH || result.counters[PAIR_DROP] != 0
            || result.counters[DISPATCH_CAP] != 0)
          fail($sformatf("engine %0d event %0d: %0d neutrals stored, %0d pairs dropped, %0d capped", k, e,
                         result.stored_neutrals, result.counters[PAIR_DROP], result.counters[DISPATCH_CAP]));
      end
    end
    $display("  %0d events out on every link, every word matches the model (cycle %0d)", EVENTS, cycle);
  endtask

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("timeout_us=%d", limit_us)) limit_us = 100;
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "neutral_table";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    record = new();
    active_config = new();
    $display("puppi_table_tb: test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    power_on_reset();
    if (test_name == "neutral_table") test_neutral_table();
    else fail($sformatf("unknown test %s", test_name));
    finished = 1'b1;
    $display("%s finished at cycle %0d", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
