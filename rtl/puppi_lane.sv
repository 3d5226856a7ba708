// Pair lane

module puppi_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue_pair,
  input  logic        issue_token,
  input  logic [3:0]  issue_entry,
  input  logic        issue_slot,
  input  logic        issue_entry_valid,
  input  logic [11:0] issue_eta,
  input  logic [10:0] issue_phi,
  input  logic [23:0] issue_ptsq,
  input  logic [7:0]  issue_rank,

  input  logic        neutral_write,
  input  logic [4:0]  neutral_addr,
  input  logic [44:0] neutral_data,

  input  logic [16:0] dr2_max,
  input  logic [16:0] dr2_floor,
  input  logic [11:0] rank_shift,

  output logic        land_valid,
  output logic [4:0]  land_tag,
  output logic        land_entry_valid,
  output logic [91:0] land_sums,
  output logic [44:0] land_neutral
);

  localparam logic [22:0] SUM_MAX = 23'h7fffff;

  // Lane pipeline, edge by edge from the edge that loads the issue register
  //
  //   edge  register  what happens at the edge
  //   0     issue     pair or readout token taken from the dispatcher
  //   1     fetch     neutral bank reads {slot, entry}
  //   2     neutral   neutral bank data registered
  //   3     diff      deta, dphi
  //   4     mag       |deta|, |dphi|
  //   5     clamp     adeta, adphi (phi wrap, limit 255)
  //   6     square    adeta^2, adphi^2
  //   7     dr2       sum of the squares
  //   8     norm      cut test, dr2e
  //   9     log       e, m
  //   10    recip     recip, four shift amounts
  //   11    half      ptq^2 times each half of recip
  //   12    prod      ptq^2 * recip; sum banks read {slot, entry}
  //   13    term      four terms, sum bank data, written flag, forward hits
  //   14    sum       saturating add into the result register
  //   15    -         sum banks and written flag written from the result register
  //
  // A pair read at edge r misses the updates written at edges r, r+1 and r+2.
  // When it reaches the adder those updates sit in sum_d2, sum_d1 and sum, so the
  // forward select takes the newest of them whose tag matches. The hits are
  // compared one edge early, while those updates are in sum_d1, sum and term.
  // Written flags are set at the write edge and read at edge 13, so they already
  // hold every update that the bank data lacks only through a hit.

  // Issue
  logic        issue_pair_q;
  logic        issue_token_q;
  logic [4:0]  issue_tag_q;
  logic        issue_entry_valid_q;
  logic [11:0] issue_eta_q;
  logic [10:0] issue_phi_q;
  logic [23:0] issue_ptsq_q;
  logic [7:0]  issue_rank_q;

  // Fetch
  logic        fetch_pair;
  logic        fetch_token;
  logic [4:0]  fetch_tag;
  logic        fetch_entry_valid;
  logic [11:0] fetch_eta;
  logic [10:0] fetch_phi;
  logic [23:0] fetch_ptsq;
  logic [7:0]  fetch_rank;

  // Neutral
  logic        neutral_pair;
  logic        neutral_token;
  logic [4:0]  neutral_tag;
  logic        neutral_entry_valid;
  logic [11:0] neutral_eta_c;
  logic [10:0] neutral_phi_c;
  logic [11:0] neutral_eta_n;
  logic [10:0] neutral_phi_n;
  logic [23:0] neutral_ptsq;
  logic [7:0]  neutral_rank;

  // Diff
  logic        diff_pair;
  logic        diff_token;
  logic [4:0]  diff_tag;
  logic        diff_entry_valid;
  logic [12:0] diff_eta;
  logic [11:0] diff_phi;
  logic [23:0] diff_ptsq;
  logic [7:0]  diff_rank;

  // Mag
  logic        mag_pair;
  logic        mag_token;
  logic [4:0]  mag_tag;
  logic        mag_entry_valid;
  logic [11:0] mag_eta;
  logic [10:0] mag_phi;
  logic [23:0] mag_ptsq;
  logic [7:0]  mag_rank;

  // Clamp
  logic        clamp_pair;
  logic        clamp_token;
  logic [4:0]  clamp_tag;
  logic        clamp_entry_valid;
  logic [7:0]  clamp_eta;
  logic [7:0]  clamp_phi;
  logic [23:0] clamp_ptsq;
  logic [7:0]  clamp_rank;

  // Square
  logic        square_pair;
  logic        square_token;
  logic [4:0]  square_tag;
  logic        square_entry_valid;
  logic [15:0] square_eta;
  logic [15:0] square_phi;
  logic [23:0] square_ptsq;
  logic [7:0]  square_rank;

  // Dr2
  logic        dr2_pair;
  logic        dr2_token;
  logic [4:0]  dr2_tag;
  logic        dr2_entry_valid;
  logic [16:0] dr2_value;
  logic [23:0] dr2_ptsq;
  logic [7:0]  dr2_rank;

  // Norm
  logic        norm_pair;
  logic        norm_token;
  logic [4:0]  norm_tag;
  logic        norm_entry_valid;
  logic        norm_pass;
  logic [16:0] norm_dr2e;
  logic [23:0] norm_ptsq;
  logic [7:0]  norm_rank;

  // Log
  logic        log_pair;
  logic        log_token;
  logic [4:0]  log_tag;
  logic        log_entry_valid;
  logic        log_pass;
  logic [4:0]  log_exp;
  logic [3:0]  log_mant;
  logic [23:0] log_ptsq;
  logic [7:0]  log_rank;

  // Recip
  logic        recip_pair;
  logic        recip_token;
  logic [4:0]  recip_tag;
  logic        recip_entry_valid;
  logic        recip_pass;
  logic [7:0]  recip_value;
  logic [4:0]  recip_shift [4];
  logic [23:0] recip_ptsq;

  // Half
  logic        half_pair;
  logic        half_token;
  logic [4:0]  half_tag;
  logic        half_entry_valid;
  logic        half_pass;
  logic [27:0] half_high;
  logic [27:0] half_low;
  logic [4:0]  half_shift [4];

  // Prod
  logic        prod_pair;
  logic        prod_token;
  logic [4:0]  prod_tag;
  logic        prod_entry_valid;
  logic        prod_pass;
  logic [31:0] prod_value;
  logic [4:0]  prod_shift [4];

  // Term
  logic        term_update;
  logic        term_token;
  logic [4:0]  term_tag;
  logic        term_entry_valid;
  logic [22:0] term_value [4];
  logic [22:0] term_read [4];
  logic        term_written;
  logic        term_hit1;
  logic        term_hit2;
  logic        term_hit3;

  // Sum and its two delayed copies
  logic        sum_update;
  logic        sum_token;
  logic [4:0]  sum_tag;
  logic        sum_entry_valid;
  logic [22:0] sum_value [4];
  logic        sum_d1_update;
  logic [4:0]  sum_d1_tag;
  logic [22:0] sum_d1_value [4];
  logic [22:0] sum_d2_value [4];

  // Bank ports
  logic [45:0] neutral_read;
  logic [45:0] sums_a_read;
  logic [45:0] sums_b_read;
  logic        sums_read_enable;

  // Flags and token side registers
  logic [31:0] written;
  logic [44:0] token_neutral [2];

  // Combinational stage results
  logic [11:0] mag_eta_next;
  logic [10:0] mag_phi_next;
  logic [7:0]  clamp_eta_next;
  logic [7:0]  clamp_phi_next;
  logic [16:0] norm_dr2e_next;
  logic [4:0]  log_exp_next;
  logic [3:0]  log_mant_next;
  logic [20:0] log_wide;
  logic [7:0]  recip_next;
  logic [4:0]  shift_next [4];
  logic [31:0] shifted [4];
  logic [22:0] term_next [4];
  logic [22:0] operand [4];
  logic [23:0] sum_raw [4];
  logic [22:0] sum_next [4];
  logic        hit1_next;
  logic        hit2_next;
  logic        hit3_next;

  // Control flops of every stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pair_q   <= 1'b0;
      issue_token_q  <= 1'b0;
      fetch_pair     <= 1'b0;
      fetch_token    <= 1'b0;
      neutral_pair   <= 1'b0;
      neutral_token  <= 1'b0;
      diff_pair      <= 1'b0;
      diff_token     <= 1'b0;
      mag_pair       <= 1'b0;
      mag_token      <= 1'b0;
      clamp_pair     <= 1'b0;
      clamp_token    <= 1'b0;
      square_pair    <= 1'b0;
      square_token   <= 1'b0;
      dr2_pair       <= 1'b0;
      dr2_token      <= 1'b0;
      norm_pair      <= 1'b0;
      norm_token     <= 1'b0;
      log_pair       <= 1'b0;
      log_token      <= 1'b0;
      recip_pair     <= 1'b0;
      recip_token    <= 1'b0;
      half_pair      <= 1'b0;
      half_token     <= 1'b0;
      prod_pair      <= 1'b0;
      prod_token     <= 1'b0;
      term_update    <= 1'b0;
      term_token     <= 1'b0;
      sum_update     <= 1'b0;
      sum_token      <= 1'b0;
      sum_d1_update  <= 1'b0;
    end else begin
      issue_pair_q   <= issue_pair;
      issue_token_q  <= issue_token;
      fetch_pair     <= issue_pair_q;
      fetch_token    <= issue_token_q;
      neutral_pair   <= fetch_pair;
      neutral_token  <= fetch_token;
      diff_pair      <= neutral_pair;
      diff_token     <= neutral_token;
      mag_pair       <= diff_pair;
      mag_token      <= diff_token;
      clamp_pair     <= mag_pair;
      clamp_token    <= mag_token;
      square_pair    <= clamp_pair;
      square_token   <= clamp_token;
      dr2_pair       <= square_pair;
      dr2_token      <= square_token;
      norm_pair      <= dr2_pair;
      norm_token     <= dr2_token;
      log_pair       <= norm_pair;
      log_token      <= norm_token;
      recip_pair     <= log_pair;
      recip_token    <= log_token;
      half_pair      <= recip_pair;
      half_token     <= recip_token;
      prod_pair      <= half_pair;
      prod_token     <= half_token;
      term_update    <= prod_pair && prod_pass;
      term_token     <= prod_token;
      sum_update     <= term_update;
      sum_token      <= term_token;
      sum_d1_update  <= sum_update;
    end
  end

  // Edge 0: issue register at the lane
  always_ff @(posedge clk) begin
    issue_tag_q         <= {issue_slot, issue_entry};
    issue_entry_valid_q <= issue_entry_valid;
    issue_eta_q         <= issue_eta;
    issue_phi_q         <= issue_phi;
    issue_ptsq_q        <= issue_ptsq;
    issue_rank_q        <= issue_rank;
  end

  // Neutral bank, written by fill only
  puppi_regfile_32x46 u_neutral_bank (
    .clk          (clk),
    .write_enable (neutral_write),
    .write_addr   (neutral_addr),
    .write_data   ({1'b0, neutral_data}),
    .read_enable  (issue_pair_q || issue_token_q),
    .read_addr    (issue_tag_q),
    .read_data    (neutral_read)
  );

  // Edge 1: fetch
  always_ff @(posedge clk) begin
    fetch_tag         <= issue_tag_q;
    fetch_entry_valid <= issue_entry_valid_q;
    fetch_eta         <= issue_eta_q;
    fetch_phi         <= issue_phi_q;
    fetch_ptsq        <= issue_ptsq_q;
    fetch_rank        <= issue_rank_q;
  end

  // Edge 2: register the neutral, keep a token's whole word by entry parity
  always_ff @(posedge clk) begin
    neutral_tag         <= fetch_tag;
    neutral_entry_valid <= fetch_entry_valid;
    neutral_eta_c       <= fetch_eta;
    neutral_phi_c       <= fetch_phi;
    neutral_eta_n       <= neutral_read[25:14];
    neutral_phi_n       <= neutral_read[36:26];
    neutral_ptsq        <= fetch_ptsq;
    neutral_rank        <= fetch_rank;
  end

  always_ff @(posedge clk) begin
    if (fetch_token) begin
      token_neutral[fetch_tag[0]] <= neutral_read[44:0];
    end
  end

  // Edge 3: differences
  always_ff @(posedge clk) begin
    diff_tag         <= neutral_tag;
    diff_entry_valid <= neutral_entry_valid;
    diff_eta         <= {neutral_eta_c[11], neutral_eta_c} - {neutral_eta_n[11], neutral_eta_n};
    diff_phi         <= {1'b0, neutral_phi_c} - {1'b0, neutral_phi_n};
    diff_ptsq        <= neutral_ptsq;
    diff_rank        <= neutral_rank;
  end

  // Edge 4: magnitudes
  assign mag_eta_next = diff_eta[12] ? 12'(-diff_eta) : diff_eta[11:0];
  assign mag_phi_next = diff_phi[11] ? 11'(-diff_phi) : diff_phi[10:0];

  always_ff @(posedge clk) begin
    mag_tag         <= diff_tag;
    mag_entry_valid <= diff_entry_valid;
    mag_eta         <= mag_eta_next;
    mag_phi         <= mag_phi_next;
    mag_ptsq        <= diff_ptsq;
    mag_rank        <= diff_rank;
  end

  // Edge 5: limit to 255, folding |dphi| above 719 back by 1440
  assign clamp_eta_next = (mag_eta > 12'd255) ? 8'd255 : mag_eta[7:0];

  always_comb begin
    if (mag_phi <= 11'd255) begin
      clamp_phi_next = mag_phi[7:0];
    end else if (mag_phi >= 11'd1185) begin
      clamp_phi_next = 8'(11'd1440 - mag_phi);
    end else begin
      clamp_phi_next = 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    clamp_tag         <= mag_tag;
    clamp_entry_valid <= mag_entry_valid;
    clamp_eta         <= clamp_eta_next;
    clamp_phi         <= clamp_phi_next;
    clamp_ptsq        <= mag_ptsq;
    clamp_rank        <= mag_rank;
  end

  // Edge 6: squares
  always_ff @(posedge clk) begin
    square_tag         <= clamp_tag;
    square_entry_valid <= clamp_entry_valid;
    square_eta         <= clamp_eta * clamp_eta;
    square_phi         <= clamp_phi * clamp_phi;
    square_ptsq        <= clamp_ptsq;
    square_rank        <= clamp_rank;
  end

  // Edge 7: dr2
  always_ff @(posedge clk) begin
    dr2_tag         <= square_tag;
    dr2_entry_valid <= square_entry_valid;
    dr2_value       <= {1'b0, square_eta} + {1'b0, square_phi};
    dr2_ptsq        <= square_ptsq;
    dr2_rank        <= square_rank;
  end

  // Edge 8: cut and lower bound
  assign norm_dr2e_next = (dr2_value < dr2_floor) ? dr2_floor : dr2_value;

  always_ff @(posedge clk) begin
    norm_tag         <= dr2_tag;
    norm_entry_valid <= dr2_entry_valid;
    norm_pass        <= dr2_value <= dr2_max;
    norm_dr2e        <= norm_dr2e_next;
    norm_ptsq        <= dr2_ptsq;
    norm_rank        <= dr2_rank;
  end

  // Edge 9: exponent and the four bits below the leading one
  always_comb begin
    log_exp_next = 5'd0;
    for (int i = 1; i < 17; i++) begin
      if (norm_dr2e[i]) begin
        log_exp_next = 5'(i);
      end
    end
  end

  assign log_wide      = {norm_dr2e, 4'b0000} >> log_exp_next;
  assign log_mant_next = log_wide[3:0];

  always_ff @(posedge clk) begin
    log_tag         <= norm_tag;
    log_entry_valid <= norm_entry_valid;
    log_pass        <= norm_pass;
    log_exp         <= log_exp_next;
    log_mant        <= log_mant_next;
    log_ptsq        <= norm_ptsq;
    log_rank        <= norm_rank;
  end

  // Edge 10: reciprocal and shift amounts
  always_comb begin
    case (log_mant)
      4'd0:    recip_next = 8'd255;
      4'd1:    recip_next = 8'd241;
      4'd2:    recip_next = 8'd228;
      4'd3:    recip_next = 8'd216;
      4'd4:    recip_next = 8'd205;
      4'd5:    recip_next = 8'd195;
      4'd6:    recip_next = 8'd186;
      4'd7:    recip_next = 8'd178;
      4'd8:    recip_next = 8'd171;
      4'd9:    recip_next = 8'd164;
      4'd10:   recip_next = 8'd158;
      4'd11:   recip_next = 8'd152;
      4'd12:   recip_next = 8'd146;
      4'd13:   recip_next = 8'd141;
      4'd14:   recip_next = 8'd137;
      default: recip_next = 8'd132;
    endcase
  end

  for (genvar v = 0; v < 4; v++) begin : g_shift
    logic [2:0] rank_step;
    assign rank_step     = rank_shift[3 * log_rank[2 * v +: 2] +: 3];
    assign shift_next[v] = log_exp + {2'b00, rank_step};
  end

  always_ff @(posedge clk) begin
    recip_tag         <= log_tag;
    recip_entry_valid <= log_entry_valid;
    recip_pass        <= log_pass;
    recip_value       <= recip_next;
    recip_shift[0]    <= shift_next[0];
    recip_shift[1]    <= shift_next[1];
    recip_shift[2]    <= shift_next[2];
    recip_shift[3]    <= shift_next[3];
    recip_ptsq        <= log_ptsq;
  end

  // Edge 11: ptq^2 times each half of recip, to keep the multiply in one cycle
  always_ff @(posedge clk) begin
    half_tag         <= recip_tag;
    half_entry_valid <= recip_entry_valid;
    half_pass        <= recip_pass;
    half_high        <= recip_ptsq * recip_value[7:4];
    half_low         <= recip_ptsq * recip_value[3:0];
    half_shift[0]    <= recip_shift[0];
    half_shift[1]    <= recip_shift[1];
    half_shift[2]    <= recip_shift[2];
    half_shift[3]    <= recip_shift[3];
  end

  // Sum banks, read two edges before the adder
  assign sums_read_enable = half_token || (half_pair && half_pass);

  puppi_regfile_32x46 u_sums_a_bank (
    .clk          (clk),
    .write_enable (sum_update),
    .write_addr   (sum_tag),
    .write_data   ({sum_value[1], sum_value[0]}),
    .read_enable  (sums_read_enable),
    .read_addr    (half_tag),
    .read_data    (sums_a_read)
  );

  puppi_regfile_32x46 u_sums_b_bank (
    .clk          (clk),
    .write_enable (sum_update),
    .write_addr   (sum_tag),
    .write_data   ({sum_value[3], sum_value[2]}),
    .read_enable  (sums_read_enable),
    .read_addr    (half_tag),
    .read_data    (sums_b_read)
  );

  // Edge 12: product
  always_ff @(posedge clk) begin
    prod_tag         <= half_tag;
    prod_entry_valid <= half_entry_valid;
    prod_pass        <= half_pass;
    prod_value       <= {half_high, 4'b0000} + {4'b0000, half_low};
    prod_shift[0]    <= half_shift[0];
    prod_shift[1]    <= half_shift[1];
    prod_shift[2]    <= half_shift[2];
    prod_shift[3]    <= half_shift[3];
  end

  // Edge 13: terms, registered bank data and forward hits
  for (genvar v = 0; v < 4; v++) begin : g_term
    assign shifted[v]   = prod_value >> prod_shift[v];
    assign term_next[v] = (shifted[v][31:23] != 9'd0) ? SUM_MAX : shifted[v][22:0];
  end

  assign hit1_next = term_update && term_tag == prod_tag;
  assign hit2_next = sum_update && sum_tag == prod_tag;
  assign hit3_next = sum_d1_update && sum_d1_tag == prod_tag;

  always_ff @(posedge clk) begin
    term_tag         <= prod_tag;
    term_entry_valid <= prod_entry_valid;
    term_value[0]    <= prod_token ? 23'd0 : term_next[0];
    term_value[1]    <= prod_token ? 23'd0 : term_next[1];
    term_value[2]    <= prod_token ? 23'd0 : term_next[2];
    term_value[3]    <= prod_token ? 23'd0 : term_next[3];
    term_read[0]     <= sums_a_read[22:0];
    term_read[1]     <= sums_a_read[45:23];
    term_read[2]     <= sums_b_read[22:0];
    term_read[3]     <= sums_b_read[45:23];
    term_written     <= written[prod_tag];
    term_hit1        <= hit1_next;
    term_hit2        <= hit2_next;
    term_hit3        <= hit3_next;
  end

  // Edge 14: forward select and saturating add
  for (genvar v = 0; v < 4; v++) begin : g_add
    always_comb begin
      if (term_hit1) begin
        operand[v] = sum_value[v];
      end else if (term_hit2) begin
        operand[v] = sum_d1_value[v];
      end else if (term_hit3) begin
        operand[v] = sum_d2_value[v];
      end else if (term_written) begin
        operand[v] = term_read[v];
      end else begin
        operand[v] = 23'd0;
      end
    end

    assign sum_raw[v]  = {1'b0, operand[v]} + {1'b0, term_value[v]};
    assign sum_next[v] = sum_raw[v][23] ? SUM_MAX : sum_raw[v][22:0];
  end

  always_ff @(posedge clk) begin
    sum_tag         <= term_tag;
    sum_entry_valid <= term_entry_valid;
    sum_value       <= sum_next;
    sum_d1_tag      <= sum_tag;
    sum_d1_value    <= sum_value;
    sum_d2_value    <= sum_d1_value;
  end

  // Edge 15: written flags, set with the bank write and cleared by fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 32'd0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (neutral_write && neutral_addr == 5'(i)) begin
          written[i] <= 1'b0;
        end else if (sum_update && sum_tag == 5'(i)) begin
          written[i] <= 1'b1;
        end
      end
    end
  end

  // Token landing
  assign land_valid       = sum_token;
  assign land_tag         = sum_tag;
  assign land_entry_valid = sum_entry_valid;
  assign land_sums        = {sum_value[3], sum_value[2], sum_value[1], sum_value[0]};
  assign land_neutral     = token_neutral[sum_tag[0]];

endmodule
