// ============================================================================
// pme_lane_tb.sv  Unit testbench of the butterfly lane
// ============================================================================

`timescale 1ps / 1ps

module pme_lane_tb;

  localparam int LATENCY    = 4;
  localparam int PEAK_DELAY = 3;
  localparam int MAX_CYCLES = 1 << 20;

  logic        clk = 1'b0;
  logic        rst;
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [2:0]  issue_twiddle;
  logic [17:0] issue_influence;
  logic        issue_last;
  logic [5:0]  issue_entry_a;
  logic [5:0]  issue_entry_b;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic        write_valid;
  logic [5:0]  write_entry_a;
  logic [5:0]  write_entry_b;
  logic [31:0] write_data_a;
  logic [31:0] write_data_b;
  logic        peak_clear;
  logic [15:0] peak;

  pme_lane lane (.*);

  always #470 clk = !clk;

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  // Twiddle table of the forward W^e
  localparam longint TWIDDLE_RE [8] = '{32768, 30274, 23170, 12540, 0, -12540, -23170, -30274};
  localparam longint TWIDDLE_IM [8] = '{0, -12540, -23170, -30274, -32768, -30274, -23170, -12540};

  function automatic longint floor_divide(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor < 0) quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic bit is_tie(longint value, int shift);
    longint divisor;
    divisor = longint'(1) << shift;
    return (value - floor_divide(value, divisor) * divisor) * 2 == divisor;
  endfunction

  function automatic logic [15:0] rne(longint value, int shift);
    longint divisor;
    longint quotient;
    longint twice_remainder;
    divisor         = longint'(1) << shift;
    quotient        = floor_divide(value, divisor);
    twice_remainder = (value - quotient * divisor) * 2;
    if (twice_remainder > divisor || (twice_remainder == divisor && quotient % 2 != 0)) quotient = quotient + 1;
    return 16'(quotient);
  endfunction

  function automatic longint part(logic [31:0] point, int index);
    return longint'(signed'(point[16*index +: 16]));
  endfunction

  function automatic longint magnitude(logic [15:0] value);
    longint signed_value;
    signed_value = longint'(signed'(value));
    return signed_value < 0 ? -signed_value : signed_value;
  endfunction

  // ==========================================================================
  // Expected results
  // ==========================================================================

  typedef struct {
    int          cycle;
    logic [5:0]  entry_a;
    logic [5:0]  entry_b;
    logic [31:0] data_a;
    logic [31:0] data_b;
    logic        last;
  } expected_t;

  expected_t expected [$];

  longint contribution [MAX_CYCLES];
  bit     clear_issued [MAX_CYCLES];
  int     issued_entries [MAX_CYCLES][2];
  bit     issued_valid [MAX_CYCLES];

  int     errors;
  int     cycle;
  int     checked;
  int     peak_checks;
  int     coverage [string];

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void cover_bin(string name, bit hit);
    if (!coverage.exists(name)) coverage[name] = 0;
    if (hit) coverage[name] = coverage[name] + 1;
  endfunction

  function automatic expected_t reference(
    logic [1:0]  kind,
    logic [2:0]  exponent,
    logic [17:0] influence,
    logic [31:0] a,
    logic [31:0] b
  );
    expected_t result;
    longint    a_part [2];
    longint    b_part [2];
    longint    w [2];
    longint    product [2];
    longint    g;
    logic [15:0] out_a [2];
    logic [15:0] out_b [2];

    for (int index = 0; index < 2; index++) begin
      a_part[index] = part(a, index);
      b_part[index] = part(b, index);
    end
    g    = longint'(influence);
    w[0] = TWIDDLE_RE[exponent];
    w[1] = kind[0] ? -TWIDDLE_IM[exponent] : TWIDDLE_IM[exponent];

    case (kind)
      2'd0: begin
        product[0] = (a_part[0] - b_part[0]) * w[0] - (a_part[1] - b_part[1]) * w[1];
        product[1] = (a_part[0] - b_part[0]) * w[1] + (a_part[1] - b_part[1]) * w[0];
        for (int index = 0; index < 2; index++) begin
          out_a[index] = rne(a_part[index] + b_part[index], 1);
          out_b[index] = rne(product[index], 16);
          cover_bin("DIF product tie", is_tie(product[index], 16));
          cover_bin("DIF a-b = +46354", a_part[index] - b_part[index] == 46354);
          cover_bin("DIF a-b = -46354", a_part[index] - b_part[index] == -46354);
        end
        cover_bin("DIF twiddle 1.0", exponent == 0);
        cover_bin("DIF e=4, ci = -1.0", exponent == 4);
      end
      2'd2: begin
        for (int index = 0; index < 2; index++) begin
          product[index] = (a_part[index] + b_part[index]) * g;
          out_a[index]   = rne(product[index], 19);
          out_b[index]   = rne(a_part[index] - b_part[index], 1);
          cover_bin("DIF-G product tie", is_tie(product[index], 19));
          cover_bin("DIF-G a+b = +46354", a_part[index] + b_part[index] == 46354);
          cover_bin("DIF-G a+b = -46354", a_part[index] + b_part[index] == -46354);
          cover_bin("DIF-G halving tie", is_tie(a_part[index] - b_part[index], 1));
        end
        cover_bin("DIF-G g = 2^18-1", influence == 18'h3FFFF);
      end
      2'd1: begin
        product[0] = b_part[0] * w[0] - b_part[1] * w[1];
        product[1] = b_part[0] * w[1] + b_part[1] * w[0];
        for (int index = 0; index < 2; index++) begin
          out_a[index] = rne(a_part[index] * 32768 + product[index], 16);
          out_b[index] = rne(a_part[index] * 32768 - product[index], 16);
          cover_bin("DIT sum tie", is_tie(a_part[index] * 32768 + product[index], 16));
          cover_bin("DIT difference tie", is_tie(a_part[index] * 32768 - product[index], 16));
        end
        cover_bin("DIT twiddle 1.0", exponent == 0);
        cover_bin("DIT e=4, ci = +1.0", exponent == 4);
      end
      default: begin
        for (int index = 0; index < 2; index++) begin
          product[index] = b_part[index] * g;
          out_a[index]   = rne(a_part[index] * 262144 + product[index], 19);
          out_b[index]   = rne(a_part[index] * 262144 - product[index], 19);
          cover_bin("DIT-G sum tie", is_tie(a_part[index] * 262144 + product[index], 19));
          cover_bin("DIT-G difference tie", is_tie(a_part[index] * 262144 - product[index], 19));
        end
        cover_bin("DIT-G g = 2^18-1", influence == 18'h3FFFF);
      end
    endcase

    result.data_a = {out_a[1], out_a[0]};
    result.data_b = {out_b[1], out_b[0]};
    return result;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [15:0] random_part();
    int choice;
    choice = $urandom_range(99);
    if (choice < 55) return 16'($signed($urandom_range(46352)) - 23176);
    if (choice < 64) return 16'($urandom);
    if (choice < 65) return ($urandom_range(1) != 0) ? 16'h8000 : 16'h7FFF;
    case ($urandom_range(6))
      0:       return 16'sd23177;
      1:       return -16'sd23177;
      2:       return 16'sd23176;
      3:       return -16'sd23176;
      4:       return 16'sd1;
      5:       return -16'sd1;
      default: return 16'sd0;
    endcase
  endfunction

  function automatic logic [17:0] random_influence();
    case ($urandom_range(5))
      0:       return 18'h3FFFF;
      1:       return 18'h20000;
      2:       return 18'h00001;
      3:       return 18'h00000;
      default: return 18'($urandom);
    endcase
  endfunction

  function automatic bit in_flight(int entry);
    for (int age = 1; age <= LATENCY; age++) begin
      if (cycle - age >= 0 && issued_valid[cycle - age]
          && (issued_entries[cycle - age][0] == entry || issued_entries[cycle - age][1] == entry)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int free_entry(int other);
    int entry;
    do entry = $urandom_range(63);
    while (in_flight(entry) || entry == other);
    return entry;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  int        count;
  int        seed;
  bit        conflict;
  bit        reset_done;
  int        issued;
  int        last_kind;
  longint    expected_peak;
  int        clear_floor;
  expected_t record;

  initial begin
    if (!$value$plusargs("count=%d", count)) count = 20000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    conflict = $test$plusargs("conflict");
    reset_done = 1'b0;
    void'($urandom(seed));

    errors          = 0;
    checked         = 0;
    peak_checks     = 0;
    issued          = 0;
    last_kind       = -1;
    expected_peak   = 0;
    clear_floor     = 0;
    cycle           = 0;
    rst             = 1'b1;
    issue_valid     = 1'b0;
    issue_kind      = '0;
    issue_twiddle   = '0;
    issue_influence = '0;
    issue_last      = 1'b0;
    issue_entry_a   = '0;
    issue_entry_b   = '0;
    read_a          = '0;
    read_b          = '0;
    peak_clear      = 1'b0;

    repeat (3) @(posedge clk);
    cycle = 3;
    clear_floor = 2;

    while (issued < count || expected.size() != 0) begin
      @(negedge clk);

      // Write-back check
      if (expected.size() != 0 && expected[0].cycle + LATENCY == cycle) begin
        record = expected.pop_front();
        if (!write_valid) fail("write_valid low");
        if (write_entry_a !== record.entry_a || write_entry_b !== record.entry_b)
          fail($sformatf("entries %0d %0d, expected %0d %0d", write_entry_a, write_entry_b, record.entry_a, record.entry_b));
        if (write_data_a !== record.data_a || write_data_b !== record.data_b)
          fail($sformatf("data %h %h, expected %h %h", write_data_a, write_data_b, record.data_a, record.data_b));
        contribution[cycle] = 0;
        if (record.last) begin
          for (int index = 0; index < 2; index++) begin
            if (magnitude(record.data_a[16*index +: 16]) > contribution[cycle]) contribution[cycle] = magnitude(record.data_a[16*index +: 16]);
            if (magnitude(record.data_b[16*index +: 16]) > contribution[cycle]) contribution[cycle] = magnitude(record.data_b[16*index +: 16]);
          end
        end
        checked = checked + 1;
      end else begin
        if (write_valid) fail("unexpected write_valid");
        contribution[cycle] = 0;
      end

      // Peak check
      if (clear_issued[cycle - 1]) begin
        expected_peak = 0;
        clear_floor   = cycle - 1;
      end
      if (cycle - PEAK_DELAY > clear_floor && contribution[cycle - PEAK_DELAY] > expected_peak)
        expected_peak = contribution[cycle - PEAK_DELAY];
      if (longint'(peak) != expected_peak) fail($sformatf("peak %0d, expected %0d", peak, expected_peak));
      peak_checks = peak_checks + 1;
      cover_bin("peak 32768", expected_peak == 32768);
      cover_bin("peak between 1 and 32767", expected_peak > 0 && expected_peak < 32768);

      // Reset in flight
      rst = issued > 0 && issued < count && ($urandom_range(4999) == 0 || (issued >= count / 2 && !reset_done));
      reset_done = reset_done || rst;
      if (rst) begin
        while (expected.size() != 0 && expected[$].cycle >= cycle - LATENCY + 1) void'(expected.pop_back());
        cover_bin("reset in flight", 1'b1);
      end

      // Peak clear
      peak_clear           = rst || $urandom_range(63) == 0;
      clear_issued[cycle]  = peak_clear;

      // Issue
      issue_valid         = issued < count && $urandom_range(9) != 0;
      issued_valid[cycle] = issue_valid && !rst;
      if (issue_valid) begin
        issue_kind      = 2'($urandom_range(3));
        issue_twiddle   = 3'($urandom_range(7));
        issue_influence = random_influence();
        issue_last      = 1'($urandom_range(1));
        read_a          = {random_part(), random_part()};
        read_b          = {random_part(), random_part()};
        // Directed extremes
        case ($urandom_range(99))
          0: begin
            issue_kind = 2'd0;
            read_a     = 32'h8000_8000;
            read_b     = 32'h8000_8000;
          end
          1, 2: begin
            read_a = {-16'sd23177, 16'sd23177};
            read_b = {16'sd23177, -16'sd23177};
          end
          3, 4: begin
            read_a = {-16'sd23177, 16'sd23177};
            read_b = read_a;
          end
          default: ;
        endcase
        issue_entry_a   = 6'(free_entry(-1));
        issue_entry_b   = 6'(free_entry(issue_entry_a));

        if (conflict && issued == 100 && issued_valid[cycle - 2]) issue_entry_a = 6'(issued_entries[cycle - 2][1]);

        issued_entries[cycle][0] = int'(issue_entry_a);
        issued_entries[cycle][1] = int'(issue_entry_b);

        if (!rst) begin
          cover_bin("back-to-back change of kind", issued_valid[cycle - 1] && last_kind != int'(issue_kind));
          last_kind      = int'(issue_kind);
          record         = reference(issue_kind, issue_twiddle, issue_influence, read_a, read_b);
          record.cycle   = cycle;
          record.entry_a = issue_entry_a;
          record.entry_b = issue_entry_b;
          record.last    = issue_last;
          expected.push_back(record);
        end
        issued = issued + 1;
      end else begin
        issue_kind    = 2'($urandom_range(3));
        read_a        = 32'($urandom);
        read_b        = 32'($urandom);
        issue_entry_a = 6'($urandom_range(63));
        issue_entry_b = 6'($urandom_range(63));
      end

      @(posedge clk);
      cycle = cycle + 1;
      if (cycle >= MAX_CYCLES - 1) $fatal(1, "cycle limit reached");
    end

    // Coverage
    foreach (coverage[name]) begin
      $display("COVER %-28s %0d", name, coverage[name]);
      if (coverage[name] == 0) fail($sformatf("coverage bin '%s' not hit", name));
    end

    if (conflict) fail("conflicting issue was not flagged by the lane's assertion");

    $display("RESULT checked %0d butterflies, %0d peak samples, %0d errors", checked, peak_checks, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
