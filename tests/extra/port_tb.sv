// ==============================================================================
// port_tb.sv    Chip bench of odd profiles, held results, ring loads
// ==============================================================================

`timescale 1ns / 1ps

module port_tb;

  // ============================================================================
  // Board timing
  // ============================================================================

  localparam real IF_PERIOD   = 20.0;
  localparam real RING_PERIOD = 100.0;
  localparam real IF_SKEW     = 5.0;
  localparam real RING_SKEW   = 25.0;

  // Start phases share no pattern, so the three clocks drift against each other
  localparam real CORE_PHASE  = 0.913;
  localparam real IF_PHASE    = 6.247;
  localparam real RING_PHASE  = 37.519;

  localparam int  SPECTRA     = 64;
  localparam int  BINS        = 256;
  localparam int  MAX_ERRORS  = 10;
  localparam int  POLL_NS     = 100;

  // ============================================================================
  // Chip
  // ============================================================================

  logic        clk_core;
  logic        clk_if;
  logic        clk_ring;
  logic        rst_n;
  logic [15:0] spec_data;
  logic        spec_valid;
  logic        spec_last;
  wire         spec_ready;
  wire  [15:0] res_data;
  wire         res_valid;
  wire         res_last;
  logic        res_ready;
  logic        ring_din;
  logic        ring_load;
  wire         ring_dout;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  bsf_chip dut (
    .clk_core   (clk_core),
    .clk_if     (clk_if),
    .clk_ring   (clk_ring),
    .rst_n      (rst_n),
    .spec_data  (spec_data),
    .spec_valid (spec_valid),
    .spec_last  (spec_last),
    .spec_ready (spec_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_ready  (res_ready),
    .ring_din   (ring_din),
    .ring_load  (ring_load),
    .ring_dout  (ring_dout),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ============================================================================
  // Bench state
  // ============================================================================

  logic [15:0] spectra [SPECTRA][BINS];
  int          spectrum_count;
  string       case_name;
  int          handle;
  real         core_period;
  realtime     core_rise;
  realtime     if_rise;
  realtime     ring_rise;
  longint      watchdog_ns;
  int          step_number;
  int          errors;
  bit          concluded;
  bit          unreadable;

  // input side
  logic [16:0] beat_queue [$];
  longint      beats_taken;
  bit          beat_offered;
  bit          ready_seen;

  // output side
  logic [16:0] expect_queue [$];
  bit          host_ready;
  bit          ready_driven;
  bit          valid_seen;
  logic [16:0] word_seen;
  bit          taken;
  int          if_edges;
  int          words_checked;
  int          results_taken;
  int          word_index;

  // ring side
  logic [47:0] config_word;
  int          status_reads;

  // ============================================================================
  // Reporting
  // ============================================================================

  // $finish takes effect at the end of the time step, so the verdict is
  // printed once and the case reader stops on its own
  function automatic void conclude();
    if (concluded)
      return;
    concluded = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in case %s", errors, case_name);
    $finish;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL at %0.1f ns, step %0d: %s", $realtime, step_number, text);
    if (errors >= MAX_ERRORS)
      conclude();
  endfunction

  function automatic string word_name(input int index);
    case (index)
      0:       return "center";
      1:       return "width";
      2:       return "peak";
      3:       return "offset";
      default: return "status word";
    endcase
  endfunction

  function automatic string image_text(input logic [47:0] image);
    return $sformatf("results %0d, dropped %0d, busy %0b, ready %0b, failed %0d, waited %0b, mark %0b, bits 47:36 %03h",
                     image[15:0], image[23:16], image[24], image[25], image[33:26], image[34],
                     image[35], image[47:36]);
  endfunction

  // ============================================================================
  // Clocks
  // ============================================================================

  // Edges sit on absolute times, so the 1 ps grid adds no drift
  initial begin : core_clock
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.0;
    core_rise = CORE_PHASE;
    if (core_period > 0.0)
      forever begin
        #(core_rise - $realtime);
        clk_core = 1'b1;
        #(core_rise + core_period / 2.0 - $realtime);
        clk_core = 1'b0;
        core_rise += core_period;
      end
  end

  initial begin : if_clock
    clk_if = 1'b0;
    if_rise = IF_PHASE;
    forever begin
      #(if_rise - $realtime);
      clk_if = 1'b1;
      #(if_rise + IF_PERIOD / 2.0 - $realtime);
      clk_if = 1'b0;
      if_rise += IF_PERIOD;
    end
  end

  initial begin : ring_clock
    clk_ring = 1'b0;
    ring_rise = RING_PHASE;
    forever begin
      #(ring_rise - $realtime);
      clk_ring = 1'b1;
      #(ring_rise + RING_PERIOD / 2.0 - $realtime);
      clk_ring = 1'b0;
      ring_rise += RING_PERIOD;
    end
  end

  always @(posedge clk_if or negedge rst_n)
    if (!rst_n)
      if_edges <= 0;
    else if (if_edges < 1000)
      if_edges <= if_edges + 1;

  // ============================================================================
  // Spectrum input
  // ============================================================================

  // Outputs change only on an edge, so a value seen a skew after one edge is
  // the value that the next edge samples.
  initial begin : spectrum_host
    spec_valid = 1'b0;
    spec_data = '0;
    spec_last = 1'b0;
    beat_offered = 1'b0;
    ready_seen = 1'b0;
    forever begin
      @(posedge clk_if);
      if (beat_offered && ready_seen) begin
        void'(beat_queue.pop_front());
        beats_taken++;
      end

      #(IF_SKEW);
      if (!rst_n && spec_ready !== 1'b0)
        fail("spec_ready high during reset");
      ready_seen = spec_ready === 1'b1;
      beat_offered = beat_queue.size() > 0;
      if (beat_offered) begin
        {spec_last, spec_data} = beat_queue[0];
        spec_valid = 1'b1;
      end else begin
        spec_valid = 1'b0;
        spec_last = 1'b0;
        spec_data = 16'($urandom);
      end
    end
  end

  // ============================================================================
  // Result output
  // ============================================================================

  task automatic take_word(input logic [16:0] word);
    logic [16:0] expected;
    if (expect_queue.size() == 0) begin
      fail($sformatf("word %04h (last %0b) taken with no result owed, after %0d results",
                     word[15:0], word[16], results_taken));
      return;
    end
    expected = expect_queue.pop_front();
    words_checked++;
    if (word !== expected)
      fail($sformatf("result %0d %s: %04h last %0b, expected %04h last %0b", results_taken,
                     word_name(word_index), word[15:0], word[16], expected[15:0], expected[16]));
    if (expected[16]) begin
      results_taken++;
      word_index = 0;
    end else begin
      word_index++;
    end
  endtask

  initial begin : result_host
    res_ready = 1'b0;
    ready_driven = 1'b0;
    valid_seen = 1'b0;
    word_seen = '0;
    forever begin
      @(posedge clk_if);
      taken = ready_driven && valid_seen;
      if (taken)
        take_word(word_seen);

      #(IF_SKEW);

      // reset values
      if (!rst_n && (res_valid !== 1'b0 || res_data !== 16'd0 || res_last !== 1'b0))
        fail($sformatf("res_valid %0b, res_last %0b, res_data %04h during reset",
                       res_valid, res_last, res_data));

      // An offered word stays until taken, and idle outputs hold the last one.
      // The edge count skips the reset, which clears both.
      if (rst_n && if_edges > 2) begin
        if (valid_seen && !taken) begin
          if (res_valid !== 1'b1 || {res_last, res_data} !== word_seen)
            fail($sformatf("offered word %04h (last %0b) became %04h (last %0b, valid %0b) before it was taken",
                           word_seen[15:0], word_seen[16], res_data, res_last, res_valid));
        end else if (res_valid !== 1'b1 && {res_last, res_data} !== word_seen) begin
          fail($sformatf("res_data or res_last moved from %04h/%0b to %04h/%0b with res_valid low",
                         word_seen[15:0], word_seen[16], res_data, res_last));
        end
      end
      valid_seen = res_valid === 1'b1;
      word_seen = {res_last, res_data};
      res_ready = host_ready;
      ready_driven = host_ready;
    end
  end

  // ============================================================================
  // Configuration ring
  // ============================================================================

  // Word in, bit 47 first, then one load edge. A read then shifts the status
  // image out while the same word goes back in.
  task automatic ring_access(input logic [47:0] word, input bit read,
                             input logic [47:0] expected, input logic [47:0] mask);
    logic [47:0] image;
    @(posedge clk_ring);
    #(RING_SKEW);
    ring_load = 1'b0;
    for (int index = 47; index >= 0; index--) begin
      ring_din = word[index];
      @(posedge clk_ring);
      #(RING_SKEW);
    end
    ring_din = 1'b0;
    ring_load = 1'b1;
    @(posedge clk_ring);
    #(RING_SKEW);
    ring_load = 1'b0;
    if (!read)
      return;

    for (int index = 47; index >= 0; index--) begin
      image[index] = ring_dout;
      ring_din = word[index];
      @(posedge clk_ring);
      #(RING_SKEW);
    end
    ring_din = 1'b0;
    status_reads++;
    if (((image ^ expected) & mask) != 0)
      fail($sformatf("status %012h (%s), expected %012h (%s) under mask %012h", image,
                     image_text(image), expected, image_text(expected), mask));
    else
      $display("note: status %012h: %s", image, image_text(image));
  endtask

  // ============================================================================
  // Waits with time-outs
  // ============================================================================

  task automatic wait_drained(input longint timeout_ns);
    realtime deadline;
    deadline = $realtime + real'(timeout_ns);
    while (expect_queue.size() > 0 && $realtime < deadline)
      #(POLL_NS);
    if (expect_queue.size() > 0)
      fail($sformatf("%0d result words missing after %0d ns, %0d results taken",
                     expect_queue.size(), timeout_ns, results_taken));
  endtask

  // Words count from the start of the case. The result host counts a word at
  // the edge that takes it, a skew before res_valid is sampled here, so the
  // count always belongs to the word on offer.
  task automatic wait_offered(input longint word, input longint timeout_ns);
    realtime deadline;
    bit      seen;
    deadline = $realtime + real'(timeout_ns);
    seen = 1'b0;
    while (!seen && words_checked <= word && $realtime < deadline) begin
      @(posedge clk_if);
      #(IF_SKEW);
      seen = res_valid === 1'b1 && words_checked == word;
    end
    if (seen)
      $display("note: %0.1f ns result word %0d offered", $realtime, word);
    else if (words_checked > word)
      fail($sformatf("result word %0d taken before its offer was awaited", word));
    else
      fail($sformatf("result word %0d not offered after %0d ns, %0d words taken", word, timeout_ns,
                     words_checked));
  endtask

  task automatic wait_sent(input longint timeout_ns);
    realtime deadline;
    deadline = $realtime + real'(timeout_ns);
    while (beat_queue.size() > 0 && $realtime < deadline)
      #(POLL_NS);
    if (beat_queue.size() > 0)
      fail($sformatf("%0d beats not taken after %0d ns", beat_queue.size(), timeout_ns));
  endtask

  // ============================================================================
  // Port checks at one edge
  // ============================================================================

  task automatic check_offered();
    @(posedge clk_if);
    #(IF_SKEW);
    if (res_valid !== 1'b1)
      fail("no result word offered to the held host");
    else if (expect_queue.size() == 0)
      fail($sformatf("word %04h offered with no result owed", res_data));
    else if ({res_last, res_data} !== expect_queue[0])
      fail($sformatf("held host offered %04h (last %0b), expected %04h (last %0b)", res_data,
                     res_last, expect_queue[0][15:0], expect_queue[0][16]));
  endtask

  // The stopped pipeline leaves no set for the next spectrum, so the input fills
  task automatic check_backed();
    @(posedge clk_if);
    #(IF_SKEW);
    if (beat_queue.size() == 0)
      fail("every beat was taken while the host held its results");
    else if (spec_ready !== 1'b0)
      fail($sformatf("spec_ready high with %0d beats waiting behind held results",
                     beat_queue.size()));
    else
      $display("note: input backed up with %0d beats waiting", beat_queue.size());
  endtask

  // ============================================================================
  // Case file
  // ============================================================================

  task automatic open_case();
    string folder;
    string path;
    if (!$value$plusargs("test=%s", case_name)) begin
      case_name = "(none)";
      fail("no +test=NAME given");
      conclude();
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      fail("no +cases=FOLDER given");
      conclude();
    end
    if (core_period <= 0.0) begin
      fail("no +period_ns given for clk_core");
      conclude();
    end
    path = {folder, "/", case_name, ".case"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      conclude();
    end
    $display("note: case %s from %s, clk_core %0.4f ns", case_name, path, core_period);
  endtask

  task automatic read_spectrum();
    logic [15:0] value;
    if (spectrum_count >= SPECTRA) begin
      fail("more spectra than the bench holds");
      unreadable = 1'b1;
      return;
    end
    for (int bin = 0; bin < BINS; bin++) begin
      if ($fscanf(handle, "%h", value) != 1) begin
        fail($sformatf("spectrum %0d ends at bin %0d", spectrum_count, bin));
        unreadable = 1'b1;
        return;
      end
      spectra[spectrum_count][bin] = value;
    end
    spectrum_count++;
  endtask

  task automatic queue_spectrum(input int index);
    if (index >= spectrum_count) begin
      fail($sformatf("case names spectrum %0d of %0d", index, spectrum_count));
      return;
    end
    for (int bin = 0; bin < BINS; bin++)
      beat_queue.push_back({1'(bin == BINS - 1), spectra[index][bin]});
  endtask

  function automatic longint read_decimal(input string op);
    longint value;
    value = 0;
    if ($fscanf(handle, "%d", value) != 1) begin
      fail({"no number after ", op});
      unreadable = 1'b1;
    end
    return value;
  endfunction

  function automatic logic [47:0] read_hex(input string op);
    logic [47:0] value;
    value = '0;
    if ($fscanf(handle, "%h", value) != 1) begin
      fail({"no hex value after ", op});
      unreadable = 1'b1;
    end
    return value;
  endfunction

  task automatic run_case();
    string       op;
    string       rest;
    longint      number;
    logic [47:0] first;
    logic [47:0] second;
    while (!unreadable && !concluded) begin
      if ($fscanf(handle, "%s", op) != 1) begin
        fail("case file ends without end");
        return;
      end

      if (op.getc(0) == "#") begin
        void'($fgets(rest, handle));
      end else if (op == "watchdog") begin
        watchdog_ns = read_decimal(op);
        fork
          begin : watchdog
            #(real'(watchdog_ns));
            fail($sformatf("watchdog after %0d ns", watchdog_ns));
            conclude();
          end
        join_none
      end else if (op == "spectrum") begin
        read_spectrum();
      end else if (op == "step") begin
        step_number = int'(read_decimal(op));
        void'($fgets(rest, handle));
        $write("note: %0.1f ns step %0d:%s", $realtime, step_number, rest);
      end else if (op == "reset") begin
        number = read_decimal(op);
        rst_n = 1'b0;
        #(real'(number));
        rst_n = 1'b1;
      end else if (op == "config") begin
        config_word = read_hex(op);
        ring_access(config_word, 1'b0, '0, '0);
      end else if (op == "status") begin
        first = read_hex(op);
        second = read_hex(op);
        ring_access(config_word, 1'b1, first, second);
      end else if (op == "send") begin
        number = read_decimal(op);
        queue_spectrum(int'(number));
      end else if (op == "word") begin
        first = read_hex(op);
        number = read_decimal(op);
        expect_queue.push_back({1'(number), first[15:0]});
      end else if (op == "host") begin
        if ($fscanf(handle, "%s", rest) != 1)
          rest = "(none)";
        if (rest == "held")
          host_ready = 1'b0;
        else if (rest == "ready")
          host_ready = 1'b1;
        else
          fail({"unknown host mode ", rest});
      end else if (op == "wait") begin
        number = read_decimal(op);
        #(real'(number));
      end else if (op == "sent") begin
        number = read_decimal(op);
        wait_sent(number);
      end else if (op == "drain") begin
        number = read_decimal(op);
        wait_drained(number);
      end else if (op == "await") begin
        number = read_decimal(op);
        wait_offered(number, read_decimal(op));
      end else if (op == "offered") begin
        check_offered();
      end else if (op == "backed") begin
        check_backed();
      end else if (op == "end") begin
        if (expect_queue.size() > 0)
          fail($sformatf("%0d result words never came", expect_queue.size()));
        if (beat_queue.size() > 0)
          fail($sformatf("%0d beats never taken", beat_queue.size()));
        $display("note: %0d result words checked in %0d results, %0d beats sent, %0d status reads",
                 words_checked, results_taken, beats_taken, status_reads);
        return;
      end else begin
        fail({"unknown case word ", op});
        return;
      end
    end
  endtask

  // ============================================================================
  // Main
  // ============================================================================

  initial begin : main
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_din = 1'b0;
    ring_load = 1'b0;
    host_ready = 1'b1;
    errors = 0;
    concluded = 1'b0;
    unreadable = 1'b0;
    step_number = 0;
    spectrum_count = 0;
    beats_taken = 0;
    words_checked = 0;
    results_taken = 0;
    word_index = 0;
    status_reads = 0;
    config_word = '0;

    // first reset edge lands before the first clock edge
    #0.5;
    open_case();
    if (errors == 0) begin
      run_case();
      $fclose(handle);
    end
    conclude();
  end

endmodule
