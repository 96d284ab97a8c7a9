`timescale 1ns/1ps

// Self-checking testbench of lre_top
module lre_top_tb;

  localparam int BEAT_LIMIT = 1 << 17;
  localparam int WORD_LIMIT = 1 << 17;
  localparam int RESULT_LIMIT = 256;

  // A search over a nearly full node table keeps every port quiet for about
  // 150,000 cycles, so the watchdog allows a million.
  localparam int unsigned IDLE_LIMIT = 1000000;
  localparam int unsigned CYCLE_LIMIT = 20000000;
  localparam int unsigned APB_TIMEOUT = 400;
  localparam int unsigned STATUS_POLLS = 2000;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] KMER_LENGTH = 12'h004;
  localparam logic [11:0] QUALITY_THRESHOLD = 12'h008;
  localparam logic [11:0] PRUNE_COUNT = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] REGIONS_ACCEPTED = 12'h014;
  localparam logic [11:0] RESULTS_SENT = 12'h018;
  localparam logic [11:0] RESULTS_FLAGGED = 12'h01C;
  localparam logic [11:0] LANES = 12'h020;
  localparam logic [11:0] PART_INSERTIONS = 12'h100;
  localparam logic [11:0] PART_BUILD_CYCLES = 12'h104;

  localparam logic [31:0] CONTROL_RESET = 32'h1;
  localparam logic [31:0] KMER_LENGTH_RESET = 32'd25;
  localparam logic [31:0] QUALITY_THRESHOLD_RESET = 32'd10;
  localparam logic [31:0] PRUNE_COUNT_RESET = 32'd2;

  // DUT ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         s_axis_read_tvalid = 1'b0;
  logic         s_axis_read_tready;
  logic [255:0] s_axis_read_tdata = '0;
  logic [31:0]  s_axis_read_tkeep = '0;
  logic         s_axis_read_tlast = 1'b0;
  logic [2:0]   s_axis_read_tuser = '0;
  logic [7:0]   s_axis_read_tid = '0;

  logic         m_axis_hap_tvalid;
  logic         m_axis_hap_tready = 1'b0;
  logic [127:0] m_axis_hap_tdata;
  logic [15:0]  m_axis_hap_tkeep;
  logic         m_axis_hap_tlast;
  logic [7:0]   m_axis_hap_tid;

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  lre_top dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .s_axis_read_tvalid (s_axis_read_tvalid),
    .s_axis_read_tready (s_axis_read_tready),
    .s_axis_read_tdata  (s_axis_read_tdata),
    .s_axis_read_tkeep  (s_axis_read_tkeep),
    .s_axis_read_tlast  (s_axis_read_tlast),
    .s_axis_read_tuser  (s_axis_read_tuser),
    .s_axis_read_tid    (s_axis_read_tid),
    .m_axis_hap_tvalid  (m_axis_hap_tvalid),
    .m_axis_hap_tready  (m_axis_hap_tready),
    .m_axis_hap_tdata   (m_axis_hap_tdata),
    .m_axis_hap_tkeep   (m_axis_hap_tkeep),
    .m_axis_hap_tlast   (m_axis_hap_tlast),
    .m_axis_hap_tid     (m_axis_hap_tid),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // edge counters
  // Edges are numbered from 1 at the first rising edge. The monitors see the
  // number of the current edge as core_edge + 1.
  int unsigned core_edge = 0;
  int unsigned apb_edge = 0;
  int unsigned last_progress_edge = 0;
  bit          checks_enabled = 1'b0;
  bit          protocol_checks = 1'b0;
  int unsigned core_window_first = 1;
  int unsigned core_window_last = 0;
  int unsigned intake_ready_edge = 0;

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  always @(posedge apb_clk)
    apb_edge <= apb_edge + 1;

  // run settings
  string       test_name = "";
  string       case_folder = "";
  string       cases_root = "tests/cases";
  int unsigned seed = 1;
  int unsigned gap_percent = 0;
  int unsigned backpressure_percent = 0;
  bit          workload_run = 1'b0;
  bit          failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL: %s (core cycle %0d, %0t)", message, core_edge, $time);
    failed = 1'b1;
    $fatal(1, "stopped at the first failed check");
  endfunction

  logic [31:0] random_state = 32'h1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (next_random() % 100) < percent;
  endfunction

  // clocks
  // The APB clock starts at an odd offset and runs at 10 ns against the
  // 0.87 ns core clock, so the two drift through every phase.
  // Both clocks use constant delays. A delay computed at run time might be
  // zero, and to allow for that the simulator schedules the whole design in
  // its active region, which makes every run about 12% slower. A +period_ns
  // other than CORE_PERIOD_NS therefore fails the run.
  localparam real CORE_PERIOD_NS = 0.87;

  real core_period_ns = CORE_PERIOD_NS;

  initial
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #2.71;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // case files
  logic [351:0] beat_records [BEAT_LIMIT];
  logic [39:0]  expected_records [WORD_LIMIT];
  int           beat_count = 0;
  int           expected_count = 0;

  int           result_count = 0;
  int           result_first [RESULT_LIMIT];
  int           result_words [RESULT_LIMIT];
  bit           result_optional [RESULT_LIMIT];
  bit           result_received [RESULT_LIMIT];
  int           result_of_tag [256];

  task automatic load_case();
    string path;

    for (int tag = 0; tag < 256; tag++)
      result_of_tag[tag] = -1;

    beat_records[0] = '1;
    path = {case_folder, "/top_beats.hex"};
    $readmemh(path, beat_records);
    if (beat_records[0][351:32] != '0)
      fail($sformatf("%s holds no record count", path));
    beat_count = int'(beat_records[0][31:0]);
    if (beat_count < 1 || beat_count >= BEAT_LIMIT)
      fail($sformatf("%s gives %0d beats", path, beat_count));

    expected_records[0] = '1;
    path = {case_folder, "/expected.hex"};
    $readmemh(path, expected_records);
    if (expected_records[0][39:32] != '0)
      fail($sformatf("%s holds no record count", path));
    expected_count = int'(expected_records[0][31:0]);
    if (expected_count < 3 || expected_count >= WORD_LIMIT)
      fail($sformatf("%s gives %0d words", path, expected_count));

    // results and their tags
    for (int position = 1; position <= expected_count; position++) begin
      int first;
      bit optional;
      logic [7:0] tag;

      first = position;
      optional = 1'b0;
      while (position <= expected_count && !expected_records[position][32]) begin
        optional |= expected_records[position][34];
        position++;
      end
      if (position > expected_count)
        fail("expected.hex ends inside a result");
      optional |= expected_records[position][34];
      if (result_count >= RESULT_LIMIT)
        fail("expected.hex holds too many results");
      tag = expected_records[first][7:0];
      if (result_of_tag[tag] >= 0)
        fail($sformatf("expected.hex holds tag %0d twice", tag));
      result_of_tag[tag] = result_count;
      result_first[result_count] = first;
      result_words[result_count] = position - first + 1;
      result_optional[result_count] = optional;
      result_received[result_count] = 1'b0;
      result_count++;
    end
    $display("case %s: %0d beats, %0d results", case_folder, beat_count, result_count);
  endtask

  // watchdog
  always @(posedge core_clk) begin
    if (checks_enabled && core_edge - last_progress_edge > IDLE_LIMIT)
      fail($sformatf("watchdog: no transfer on any port for %0d core cycles", IDLE_LIMIT));
    if (core_edge > CYCLE_LIMIT)
      fail("watchdog: run exceeds its cycle limit");
  end

  // intake monitor
  bit          read_fire = 1'b0;
  int unsigned regions_since_reset = 0;

  always @(posedge core_clk) begin
    read_fire <= s_axis_read_tvalid && s_axis_read_tready;
    if (checks_enabled && s_axis_read_tvalid && s_axis_read_tready) begin
      last_progress_edge = core_edge;
      if (s_axis_read_tuser[2] && s_axis_read_tkeep[0])
        regions_since_reset <= regions_since_reset + 1;
    end
    if (core_edge + 1 == core_window_first)
      regions_since_reset <= 0;
  end

  // core reset window
  always @(posedge core_clk) begin
    if (core_edge + 1 >= core_window_first && core_edge + 1 <= core_window_last) begin
      if (s_axis_read_tvalid && s_axis_read_tready)
        fail($sformatf("intake transfer at edge t0 + %0d of a core reset", core_edge + 4 - core_window_first));
      if (m_axis_hap_tvalid && m_axis_hap_tready)
        fail($sformatf("result transfer at edge t0 + %0d of a core reset", core_edge + 4 - core_window_first));
    end
    if (core_edge + 1 == intake_ready_edge && !(s_axis_read_tvalid && s_axis_read_tready))
      fail("intake takes no beat at edge t1 + 3 of a core reset");
  end

  // apb monitor
  int unsigned apb_completions = 0;
  logic [31:0] apb_completed_rdata = '0;
  logic        apb_completed_slverr = 1'b0;
  int unsigned apb_window_first = 1;
  int unsigned apb_window_last = 0;

  always @(posedge apb_clk) begin
    if (apb_psel && apb_penable && apb_pready) begin
      apb_completions <= apb_completions + 1;
      apb_completed_rdata <= apb_prdata;
      apb_completed_slverr <= apb_pslverr;
    end
    if (apb_edge + 1 >= apb_window_first && apb_edge + 1 <= apb_window_last && apb_pready !== 1'b0)
      fail($sformatf("apb_pready not low at edge t0 + %0d of an APB reset", apb_edge + 4 - apb_window_first));
  end

  // result collector
  bit          collecting = 1'b0;
  logic [7:0]  collecting_tid = '0;
  logic [31:0] collected [$];
  int unsigned results_received = 0;
  int unsigned results_since_reset = 0;
  int unsigned flagged_since_reset = 0;
  longint unsigned insertions_since_reset = 0;
  longint unsigned cycles_since_reset = 0;

  function automatic int collected_length();
    int position;
    int haplotypes;

    if (collected.size() < 1)
      return -1;
    haplotypes = int'(collected[0][14:11]);
    position = 3;
    for (int index = 0; index < haplotypes; index++) begin
      if (collected.size() <= position)
        return -1;
      position += 1 + (int'(collected[position][15:0]) + 15) / 16;
    end
    return position;
  endfunction

  function automatic void finish_result();
    logic [7:0] tag;
    int index;
    int words;
    int first;

    tag = collected[0][7:0];
    assert (tag == collecting_tid)
      else fail($sformatf("result header tag %0d sent with tid %0d", tag, collecting_tid));
    index = result_of_tag[tag];
    if (index < 0)
      fail($sformatf("result with tag %0d, which the case does not expect", tag));
    if (result_received[index])
      fail($sformatf("second result with tag %0d", tag));
    words = result_words[index];
    first = result_first[index];
    for (int word = 0; word < words && word < collected.size(); word++) begin
      if (!expected_records[first + word][33] && collected[word] !== expected_records[first + word][31:0])
        fail($sformatf("result tag %0d word %0d is %h, expected %h", tag, word, collected[word],
                       expected_records[first + word][31:0]));
    end
    if (collected.size() != words)
      fail($sformatf("result tag %0d has %0d words, expected %0d", tag, collected.size(), words));
    result_received[index] = 1'b1;
    results_received++;
    results_since_reset++;
    if (collected[0][10:8] != 3'd0 || collected[0][28])
      flagged_since_reset++;
    insertions_since_reset += 64'(collected[1]);
    cycles_since_reset += 64'(collected[2]);
    $display("result tag %0d: status %0d, %0d haplotypes, %0d insertions, %0d build cycles", tag,
             collected[0][10:8], collected[0][14:11], collected[1], collected[2]);
  endfunction

  function automatic void take_result_beat();
    int words;
    int length;

    case (m_axis_hap_tkeep)
      16'h000F: words = 1;
      16'h00FF: words = 2;
      16'h0FFF: words = 3;
      default:  words = 4;
    endcase
    if (!collecting) begin
      collecting = 1'b1;
      collecting_tid = m_axis_hap_tid;
      collected.delete();
    end
    assert (m_axis_hap_tid == collecting_tid)
      else fail($sformatf("tid changes from %0d to %0d inside a result", collecting_tid, m_axis_hap_tid));
    for (int word = 0; word < words; word++)
      collected.push_back(m_axis_hap_tdata[32 * word +: 32]);
    length = collected_length();
    if (m_axis_hap_tlast) begin
      assert (length == collected.size())
        else fail($sformatf("tlast after %0d words of result tag %0d, whose header gives %0d",
                            collected.size(), collecting_tid, length));
      finish_result();
      collecting = 1'b0;
    end else begin
      assert (length < 0 || length > collected.size())
        else fail($sformatf("no tlast at the end of result tag %0d (%0d words)", collecting_tid, length));
    end
  endfunction

  always @(posedge core_clk) begin
    if (checks_enabled && m_axis_hap_tvalid && m_axis_hap_tready) begin
      last_progress_edge = core_edge;
      take_result_beat();
    end

    // A core reset cuts a result without tlast and clears the counters.
    if (core_edge + 1 == core_window_first) begin
      collecting = 1'b0;
      collected.delete();
      results_since_reset = 0;
      flagged_since_reset = 0;
      insertions_since_reset = 0;
      cycles_since_reset = 0;
    end
  end

  // build cycles against the cycle model
  // The cycle model follows the partition's banks register for register, and
  // word 2 of every region stayed within 2 cycles of it in every run. A region
  // goes to its partition only once it is stored whole, so intake gaps and
  // result backpressure don't move the word, and every run compares it.
  localparam int BUILD_CYCLE_TOLERANCE = 4;

  bit          model_cycles_known [256];
  int unsigned model_cycles [256];
  int unsigned build_cycles_compared = 0;
  bit          timed_first_beat = 1'b1;

  task automatic load_build_cycles();
    logic [39:0] records [RESULT_LIMIT + 1];
    string path;
    int count;

    path = {case_folder, "/build_cycles.hex"};
    records[0] = '1;
    $readmemh(path, records);
    if (records[0][39:32] != '0)
      fail($sformatf("%s holds no record count", path));
    count = int'(records[0][31:0]);
    if (count < 1 || count > RESULT_LIMIT)
      fail($sformatf("%s gives %0d regions", path, count));
    for (int index = 1; index <= count; index++) begin
      model_cycles_known[records[index][39:32]] = 1'b1;
      model_cycles[records[index][39:32]] = records[index][31:0];
    end
    for (int result = 0; result < result_count; result++)
      if (!model_cycles_known[expected_records[result_first[result]][7:0]])
        fail($sformatf("%s has no build cycles for result tag %0d", path,
                       expected_records[result_first[result]][7:0]));
  endtask

  function automatic void check_build_cycles(input logic [7:0] tag, input logic [31:0] cycles);
    longint difference;

    difference = longint'(cycles) - longint'(model_cycles[tag]);
    if (difference > BUILD_CYCLE_TOLERANCE || difference < -BUILD_CYCLE_TOLERANCE)
      fail($sformatf("result tag %0d reports %0d build cycles, the cycle model %0d", tag, cycles,
                     model_cycles[tag]));
    build_cycles_compared++;
  endfunction

  // Word 2 always lies in a result's first beat, which holds three words at least.
  always @(posedge core_clk) begin
    if (checks_enabled && m_axis_hap_tvalid && m_axis_hap_tready) begin
      if (timed_first_beat)
        check_build_cycles(m_axis_hap_tdata[7:0], m_axis_hap_tdata[95:64]);
      timed_first_beat = m_axis_hap_tlast;
    end
    if (core_edge + 1 == core_window_first)
      timed_first_beat = 1'b1;
  end

  // result stream protocol
  assert property (@(posedge core_clk) disable iff (!protocol_checks)
    m_axis_hap_tvalid && !m_axis_hap_tready |=> m_axis_hap_tvalid &&
      $stable({m_axis_hap_tdata, m_axis_hap_tkeep, m_axis_hap_tlast, m_axis_hap_tid}))
    else fail("m_axis_hap changes or drops valid before ready");

  assert property (@(posedge core_clk) disable iff (!protocol_checks)
    m_axis_hap_tvalid |-> m_axis_hap_tkeep inside {16'h000F, 16'h00FF, 16'h0FFF, 16'hFFFF})
    else fail($sformatf("m_axis_hap_tkeep %h is not whole words from bit 0", m_axis_hap_tkeep));

  assert property (@(posedge core_clk) disable iff (!protocol_checks)
    m_axis_hap_tvalid && !m_axis_hap_tlast |-> m_axis_hap_tkeep == 16'hFFFF)
    else fail("m_axis_hap beat before tlast is not full");

  assert property (@(posedge core_clk) disable iff (!protocol_checks)
    !$isunknown({m_axis_hap_tvalid, s_axis_read_tready}))
    else fail("stream valid or ready unknown after reset");

  // intake stream protocol, on the bench's own driver
  assert property (@(posedge core_clk) disable iff (!protocol_checks)
    s_axis_read_tvalid && !s_axis_read_tready |=> s_axis_read_tvalid &&
      $stable({s_axis_read_tdata, s_axis_read_tkeep, s_axis_read_tlast, s_axis_read_tuser, s_axis_read_tid}))
    else fail("bench drops or changes an intake beat before ready");

  // result ready
  bit hap_ready_forced = 1'b0;
  bit hap_ready_held = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      m_axis_hap_tready = hap_ready_forced || (!hap_ready_held && !chance(backpressure_percent));
    end
  end

  // apb master
  bit apb_busy = 1'b0;

  task automatic apb_acquire();
    while (apb_busy)
      @(negedge apb_clk);
    apb_busy = 1'b1;
  endtask

  task automatic apb_release();
    apb_busy = 1'b0;
  endtask

  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
  endtask

  task automatic apb_access_phase(output int unsigned mark);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    mark = apb_completions;
  endtask

  task automatic apb_complete(input int unsigned mark, output logic [31:0] data, output bit slverr);
    int unsigned waited;

    waited = 0;
    while (apb_completions == mark) begin
      @(negedge apb_clk);
      waited++;
      if (waited > APB_TIMEOUT)
        fail($sformatf("APB access to %h not completed in %0d cycles", apb_paddr, APB_TIMEOUT));
    end
    last_progress_edge = core_edge;
    data = apb_completed_rdata;
    slverr = apb_completed_slverr;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output bit slverr);
    int unsigned mark;

    apb_setup(write, address, data, strobe);
    apb_access_phase(mark);
    apb_complete(mark, read_data, slverr);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    bit slverr;

    apb_transfer(1'b0, address, 32'h0, 4'h0, value, slverr);
    if (slverr)
      fail($sformatf("read of %h ends with pslverr", address));
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                                input bit error_expected);
    logic [31:0] ignored;
    bit slverr;

    apb_transfer(1'b1, address, value, strobe, ignored, slverr);
    if (slverr !== error_expected)
      fail($sformatf("write of %h to %h with strobe %b: pslverr %b, expected %b", value, address, strobe, slverr,
                     error_expected));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;

    register_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic expect_read_error(input logic [11:0] address);
    logic [31:0] value;
    bit slverr;

    apb_transfer(1'b0, address, 32'h0, 4'h0, value, slverr);
    if (slverr !== 1'b1 || value !== 32'h0)
      fail($sformatf("read of %h: pslverr %b and data %h, expected 1 and 0", address, slverr, value));
  endtask

  // register shadows
  logic [31:0] shadow_control = CONTROL_RESET;
  logic [31:0] shadow_kmer_length = KMER_LENGTH_RESET;
  logic [31:0] shadow_threshold = QUALITY_THRESHOLD_RESET;
  logic [31:0] shadow_prune_count = PRUNE_COUNT_RESET;
  logic [31:0] lanes_value = 0;

  function automatic void shadows_to_reset();
    shadow_control = CONTROL_RESET;
    shadow_kmer_length = KMER_LENGTH_RESET;
    shadow_threshold = QUALITY_THRESHOLD_RESET;
    shadow_prune_count = PRUNE_COUNT_RESET;
  endfunction

  task automatic expect_settings();
    expect_register(CONTROL, shadow_control, 32'h1);
    expect_register(KMER_LENGTH, shadow_kmer_length, 32'h1F);
    expect_register(QUALITY_THRESHOLD, shadow_threshold, 32'h3F);
    expect_register(PRUNE_COUNT, shadow_prune_count, 32'hFF);
  endtask

  task automatic program_settings(input logic [4:0] kmer_length, input logic [5:0] threshold,
                                  input logic [7:0] prune_count);
    bit bad_length;

    bad_length = kmer_length < 5'd15;
    register_write(KMER_LENGTH, {27'h0, kmer_length}, 4'hF, bad_length);
    if (!bad_length)
      shadow_kmer_length = {27'h0, kmer_length};
    register_write(QUALITY_THRESHOLD, {26'h0, threshold}, 4'hF, 1'b0);
    shadow_threshold = {26'h0, threshold};
    register_write(PRUNE_COUNT, {24'h0, prune_count}, 4'hF, 1'b0);
    shadow_prune_count = {24'h0, prune_count};
  endtask

  // resets
  int unsigned core_reset_count = 0;
  int unsigned apb_reset_count = 0;

  // Holds the current beat valid through a core reset of the given length,
  // and returns at the negedge after t1 + 3, where the monitor has seen the
  // beat taken. A meeting access (1 write, 2 read) starts with the reset.
  task automatic pulse_core_reset(input int unsigned edges, input int meeting_access);
    int unsigned t0;
    int unsigned t1;
    bit access_done;

    hap_ready_forced = 1'b1;
    m_axis_hap_tready = 1'b1;
    protocol_checks = 1'b0;
    core_rst_n = 1'b0;
    t0 = core_edge + 1;
    core_window_first = t0 + 3;
    core_window_last = 32'hFFFF_FFFF;
    shadows_to_reset();
    core_reset_count++;
    $display("core reset %0d at edge %0d for %0d edges", core_reset_count, t0, edges);

    access_done = 1'b1;
    if (meeting_access != 0) begin
      access_done = 1'b0;
      fork
        begin
          logic [31:0] value;
          bit slverr;

          if (meeting_access == 1)
            apb_transfer(1'b1, PRUNE_COUNT, 32'h5A, 4'hF, value, slverr);
          else
            apb_transfer(1'b0, KMER_LENGTH, 32'h0, 4'h0, value, slverr);
          if (slverr !== 1'b1 || (meeting_access == 2 && value !== 32'h0))
            fail($sformatf("APB %s meeting a core reset: pslverr %b, data %h", meeting_access == 1 ? "write" : "read",
                           slverr, value));
          access_done = 1'b1;
        end
      join_none
    end

    repeat (edges)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    t1 = core_edge + 1;
    core_window_last = t1 + 2;
    intake_ready_edge = t1 + 3;
    while (core_edge < t1 + 3)
      @(negedge core_clk);
    s_axis_read_tvalid = 1'b0;
    protocol_checks = 1'b1;
    hap_ready_forced = 1'b0;
    wait (access_done);
  endtask

  // The access after the reset has its setup phase at edge t1 + 2, so that
  // it can complete at t1 + 3 at the earliest.
  task automatic pulse_apb_reset(input int unsigned edges, input logic [11:0] address,
                                 output logic [31:0] value, output bit slverr);
    int unsigned t0;
    int unsigned t1;
    int unsigned mark;

    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    t0 = apb_edge + 1;
    apb_window_first = t0 + 3;
    apb_window_last = 32'hFFFF_FFFF;
    apb_reset_count++;
    $display("APB reset %0d at APB edge %0d for %0d edges", apb_reset_count, t0, edges);
    repeat (edges)
      @(negedge apb_clk);
    apb_rst_n = 1'b1;
    t1 = apb_edge + 1;
    apb_window_last = t1 + 2;
    @(negedge apb_clk);
    apb_setup(1'b0, address, 32'h0, 4'h0);
    apb_access_phase(mark);
    apb_complete(mark, value, slverr);
  endtask

  task automatic apb_reset_in_traffic();
    int unsigned mark;
    logic [31:0] value;
    bit slverr;

    apb_acquire();
    apb_setup(1'b0, REGIONS_ACCEPTED, 32'h0, 4'h0);
    apb_access_phase(mark);
    @(negedge apb_clk);
    pulse_apb_reset(3 + next_random() % 3, KMER_LENGTH, value, slverr);
    if (slverr || value[4:0] !== shadow_kmer_length[4:0])
      fail($sformatf("first access after an APB reset: KMER_LENGTH %h, pslverr %b, expected %h and 0", value,
                     slverr, shadow_kmer_length));
    expect_settings();
    apb_release();
  endtask

  // intake driver
  task automatic wait_for_earlier_results(input int beat_index);
    for (int index = 1; index < beat_index; index++) begin
      logic [351:0] record;
      int result;

      record = beat_records[index];
      if (record[291] && record[256]) begin
        result = result_of_tag[record[299:292]];
        if (result >= 0 && !result_optional[result])
          while (!result_received[result])
            @(negedge core_clk);
      end
    end
  endtask

  task automatic present_beat(input logic [351:0] record);
    s_axis_read_tvalid = 1'b1;
    s_axis_read_tdata = record[255:0];
    s_axis_read_tkeep = record[287:256];
    s_axis_read_tlast = record[288];
    s_axis_read_tuser = record[291:289];
    s_axis_read_tid = record[299:292];
  endtask

  // Beats flagged to be taken at once
  // Such a region finds room in a slot or a stream once the builds ahead of it have taken their
  // last beats, which kept a beat waiting for 99 cycles at most in the registers run. A region
  // that finds no room waits for a search to end, over 4,000 cycles in that run, so the bound
  // lies well between the two.
  localparam int unsigned PROMPT_CYCLES = 1000;

  int unsigned prompt_count = 0;
  int unsigned prompt_longest = 0;

  task automatic feed_intake();
    for (int index = 1; index <= beat_count; index++) begin
      logic [351:0] record;

      record = beat_records[index];
      if (record[320] || record[300] || record[321]) begin
        s_axis_read_tvalid = 1'b0;
        if (record[320])
          wait_for_earlier_results(index);
        if (record[300]) begin
          apb_acquire();
          program_settings(record[305:301], record[311:306], record[319:312]);
          apb_release();
        end
        if (record[321])
          apb_acquire();
        @(negedge core_clk);
      end
      if (record[322])
        fork
          apb_reset_in_traffic();
        join_none

      if (record[323])
        hap_ready_held = 1'b1;
      if (record[324])
        wait_for_full_slots();

      while (gap_percent > 0 && chance(gap_percent)) begin
        s_axis_read_tvalid = 1'b0;
        @(negedge core_clk);
      end
      present_beat(record);
      if (record[324])
        expect_intake_closed();

      if (record[321]) begin
        pulse_core_reset(40 + next_random() % 16, 1);
        expect_settings();
        apb_release();
      end else begin
        int unsigned waited;

        waited = 0;
        do begin
          @(negedge core_clk);
          waited++;
          if (record[325] && waited > PROMPT_CYCLES)
            fail($sformatf("region tag %0d waits %0d cycles at the intake, though a stream has room for it",
                           record[299:292], waited));
        end while (!read_fire);
        if (record[325]) begin
          prompt_count++;
          if (waited > prompt_longest)
            prompt_longest = waited;
        end
      end
    end
    s_axis_read_tvalid = 1'b0;
  endtask

  task automatic wait_for_results();
    bit pending;

    do begin
      @(negedge core_clk);
      pending = 1'b0;
      for (int index = 0; index < result_count; index++)
        if (!result_optional[index] && !result_received[index])
          pending = 1'b1;
    end while (pending);
  endtask

  // end of run
  task automatic wait_until_idle();
    logic [31:0] value;
    int unsigned polls;

    polls = 0;
    do begin
      register_read(STATUS, value);
      polls++;
      if (polls > STATUS_POLLS)
        fail($sformatf("STATUS stays %h after the last result", value));
    end while ((value & 32'h1FFF) != 32'h0);
    repeat (300)
      @(negedge core_clk);
    if (collecting)
      fail("a result is still being sent after STATUS reads idle");
    expect_register(STATUS, 32'h0, 32'h1FFF);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] insertions;
    logic [31:0] cycles;

    expect_register(REGIONS_ACCEPTED, regions_since_reset, 32'hFFFF_FFFF);
    expect_register(RESULTS_SENT, results_since_reset, 32'hFFFF_FFFF);
    expect_register(RESULTS_FLAGGED, flagged_since_reset, 32'hFFFF_FFFF);
    insertions = 0;
    cycles = 0;
    for (int part = 0; part < 4; part++) begin
      register_read(PART_INSERTIONS + 12'(8 * part), value);
      insertions += value;
      register_read(PART_BUILD_CYCLES + 12'(8 * part), value);
      cycles += value;
    end
    if (insertions !== insertions_since_reset[31:0])
      fail($sformatf("PART_INSERTIONS add up to %0d, results give %0d", insertions, insertions_since_reset));
    if (cycles !== cycles_since_reset[31:0])
      fail($sformatf("PART_BUILD_CYCLES add up to %0d, results give %0d", cycles, cycles_since_reset));
  endtask

  task automatic report_figure();
    logic [31:0] insertions;
    logic [31:0] cycles;
    longint unsigned rate;
    longint unsigned lowest;
    bit found;

    found = 1'b0;
    lowest = 0;
    for (int part = 0; part < 4; part++) begin
      register_read(PART_INSERTIONS + 12'(8 * part), insertions);
      register_read(PART_BUILD_CYCLES + 12'(8 * part), cycles);
      $display("partition %0d: %0d insertions in %0d build cycles at %0d lanes", part, insertions, cycles,
               lanes_value);
      if (cycles != 0) begin
        rate = (64'd1000 * insertions) / (64'(lanes_value) * cycles);
        if (!found || rate < lowest)
          lowest = rate;
        found = 1'b1;
      end
    end
    if (!found)
      fail("no partition built a region, so the rate can't be measured");
    $display("FIGURE kmer_rate_permille %0d", lowest);
  endtask

  task automatic check_all_received();
    for (int index = 0; index < result_count; index++)
      if (!result_optional[index] && !result_received[index])
        fail($sformatf("no result for tag %0d", expected_records[result_first[index]][7:0]));
  endtask

  // register tests
  task automatic expect_reset_values();
    expect_register(CONTROL, CONTROL_RESET, 32'h1);
    expect_register(KMER_LENGTH, KMER_LENGTH_RESET, 32'h1F);
    expect_register(QUALITY_THRESHOLD, QUALITY_THRESHOLD_RESET, 32'h3F);
    expect_register(PRUNE_COUNT, PRUNE_COUNT_RESET, 32'hFF);
    expect_register(STATUS, 32'h0, 32'h1FFF);
    expect_register(REGIONS_ACCEPTED, 32'h0, 32'hFFFF_FFFF);
    expect_register(RESULTS_SENT, 32'h0, 32'hFFFF_FFFF);
    expect_register(RESULTS_FLAGGED, 32'h0, 32'hFFFF_FFFF);
    expect_register(LANES, lanes_value, 32'hFFFF_FFFF);
    for (int part = 0; part < 4; part++) begin
      expect_register(PART_INSERTIONS + 12'(8 * part), 32'h0, 32'hFFFF_FFFF);
      expect_register(PART_BUILD_CYCLES + 12'(8 * part), 32'h0, 32'hFFFF_FFFF);
    end
  endtask

  task automatic read_only_registers(output logic [11:0] addresses [13]);
    addresses[0] = STATUS;
    addresses[1] = REGIONS_ACCEPTED;
    addresses[2] = RESULTS_SENT;
    addresses[3] = RESULTS_FLAGGED;
    addresses[4] = LANES;
    for (int part = 0; part < 4; part++) begin
      addresses[5 + 2 * part] = PART_INSERTIONS + 12'(8 * part);
      addresses[6 + 2 * part] = PART_BUILD_CYCLES + 12'(8 * part);
    end
  endtask

  // A beat with tkeep[0] clear is taken and dropped by the intake, so it
  // probes whether the intake is open without touching any region.
  task automatic present_probe();
    @(negedge core_clk);
    present_beat(352'h0);
  endtask

  task automatic wait_probe(input int unsigned cycles, output bit taken);
    taken = 1'b0;
    for (int unsigned cycle = 0; cycle < cycles && !taken; cycle++) begin
      @(negedge core_clk);
      taken = read_fire;
    end
    if (taken)
      s_axis_read_tvalid = 1'b0;
  endtask

  task automatic registers_before_traffic();
    logic [11:0] read_only [13];
    logic [11:0] unmapped [10];
    logic [31:0] value;
    bit taken;

    apb_acquire();

    // reset values
    expect_reset_values();
    if (lanes_value < 2 || lanes_value > 5)
      fail($sformatf("LANES reads %0d, outside 2 to 5", lanes_value));

    // byte address bits ignored
    expect_register(KMER_LENGTH | 12'h1, KMER_LENGTH_RESET, 32'h1F);
    expect_register(KMER_LENGTH | 12'h2, KMER_LENGTH_RESET, 32'h1F);
    expect_register(KMER_LENGTH | 12'h3, KMER_LENGTH_RESET, 32'h1F);
    register_write(PRUNE_COUNT | 12'h3, 32'h07, 4'hF, 1'b0);
    expect_register(PRUNE_COUNT, 32'h07, 32'hFF);

    // read and write access
    register_write(CONTROL, 32'hFFFF_FFFF, 4'hF, 1'b0);
    register_write(KMER_LENGTH, 32'hFFFF_FFFF, 4'hF, 1'b0);
    register_write(QUALITY_THRESHOLD, 32'hFFFF_FFFF, 4'hF, 1'b0);
    register_write(PRUNE_COUNT, 32'hFFFF_FFFF, 4'hF, 1'b0);
    expect_register(CONTROL, 32'h1, 32'h1);
    expect_register(KMER_LENGTH, 32'd31, 32'h1F);
    expect_register(QUALITY_THRESHOLD, 32'h3F, 32'h3F);
    expect_register(PRUNE_COUNT, 32'hFF, 32'hFF);
    register_write(CONTROL, 32'h0, 4'hF, 1'b0);
    register_write(KMER_LENGTH, 32'd15, 4'hF, 1'b0);
    register_write(QUALITY_THRESHOLD, 32'h0, 4'hF, 1'b0);
    register_write(PRUNE_COUNT, 32'h0, 4'hF, 1'b0);
    expect_register(CONTROL, 32'h0, 32'h1);
    expect_register(KMER_LENGTH, 32'd15, 32'h1F);
    expect_register(QUALITY_THRESHOLD, 32'h0, 32'h3F);
    expect_register(PRUNE_COUNT, 32'h0, 32'hFF);

    // intake closed while enable is 0
    present_probe();
    wait_probe(200, taken);
    if (taken)
      fail("intake takes a beat while CONTROL.enable is 0");
    register_write(CONTROL, 32'h1, 4'hF, 1'b0);
    wait_probe(200, taken);
    if (!taken)
      fail("intake takes no beat after CONTROL.enable is set");

    // write strobes
    register_write(PRUNE_COUNT, 32'h0000_00AB, 4'b1110, 1'b0);
    expect_register(PRUNE_COUNT, 32'h0, 32'hFF);
    register_write(PRUNE_COUNT, 32'h0000_00AB, 4'b0001, 1'b0);
    expect_register(PRUNE_COUNT, 32'hAB, 32'hFF);
    register_write(KMER_LENGTH, 32'd19, 4'b0000, 1'b0);
    expect_register(KMER_LENGTH, 32'd15, 32'h1F);
    register_write(KMER_LENGTH, 32'd19, 4'b0001, 1'b0);
    expect_register(KMER_LENGTH, 32'd19, 32'h1F);
    register_write(QUALITY_THRESHOLD, 32'h0000_002A, 4'b0010, 1'b0);
    expect_register(QUALITY_THRESHOLD, 32'h0, 32'h3F);
    register_write(QUALITY_THRESHOLD, 32'h0000_002A, 4'b0001, 1'b0);
    expect_register(QUALITY_THRESHOLD, 32'h2A, 32'h3F);
    register_write(CONTROL, 32'h0, 4'b1110, 1'b0);
    expect_register(CONTROL, 32'h1, 32'h1);

    // k outside 15 to 31
    register_write(KMER_LENGTH, 32'd14, 4'hF, 1'b1);
    expect_register(KMER_LENGTH, 32'd19, 32'h1F);
    register_write(KMER_LENGTH, 32'd0, 4'hF, 1'b1);
    expect_register(KMER_LENGTH, 32'd19, 32'h1F);
    register_write(KMER_LENGTH, 32'd31, 4'hF, 1'b0);
    expect_register(KMER_LENGTH, 32'd31, 32'h1F);
    register_write(KMER_LENGTH, 32'd15, 4'hF, 1'b0);
    expect_register(KMER_LENGTH, 32'd15, 32'h1F);

    // read-only registers
    read_only_registers(read_only);
    foreach (read_only[index]) begin
      register_read(read_only[index], value);
      register_write(read_only[index], ~value, 4'hF, 1'b1);
      expect_register(read_only[index], value, 32'hFFFF_FFFF);
    end

    // unmapped addresses
    unmapped[0] = 12'h024;
    unmapped[1] = 12'h028;
    unmapped[2] = 12'h040;
    unmapped[3] = 12'h0FC;
    unmapped[4] = 12'h120;
    unmapped[5] = 12'h124;
    unmapped[6] = 12'h200;
    unmapped[7] = 12'h400;
    unmapped[8] = 12'h800;
    unmapped[9] = 12'hFFC;
    foreach (unmapped[index]) begin
      expect_read_error(unmapped[index]);
      register_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    expect_register(CONTROL, 32'h1, 32'h1);
    expect_register(KMER_LENGTH, 32'd15, 32'h1F);
    expect_register(QUALITY_THRESHOLD, 32'h2A, 32'h3F);
    expect_register(PRUNE_COUNT, 32'hAB, 32'hFF);
    expect_register(LANES, lanes_value, 32'hFFFF_FFFF);

    // defaults for the case traffic
    register_write(KMER_LENGTH, KMER_LENGTH_RESET, 4'hF, 1'b0);
    register_write(QUALITY_THRESHOLD, QUALITY_THRESHOLD_RESET, 4'hF, 1'b0);
    register_write(PRUNE_COUNT, PRUNE_COUNT_RESET, 4'hF, 1'b0);
    shadows_to_reset();
    expect_settings();
    apb_release();
  endtask

  task automatic registers_after_traffic();
    logic [31:0] counters [3];
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit slverr;
    bit taken;
    int unsigned mark;

    apb_acquire();
    register_read(REGIONS_ACCEPTED, counters[0]);
    register_read(RESULTS_SENT, counters[1]);
    register_read(RESULTS_FLAGGED, counters[2]);

    // APB resets that cut a write at each step of its access
    for (int unsigned cut = 0; cut < 6; cut++) begin
      old_value = shadow_prune_count;
      new_value = old_value ^ 32'hC3;
      apb_setup(1'b1, PRUNE_COUNT, new_value, 4'hF);
      apb_access_phase(mark);
      for (int unsigned cycle = 0; cycle < cut && apb_completions == mark; cycle++)
        @(negedge apb_clk);
      if (apb_completions != mark) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        @(negedge apb_clk);
      end
      pulse_apb_reset(3 + cut % 3, PRUNE_COUNT, value, slverr);
      if (slverr || (value[7:0] !== old_value[7:0] && value[7:0] !== new_value[7:0]))
        fail($sformatf("PRUNE_COUNT reads %h (pslverr %b) after an APB reset cut its write of %h over %h", value,
                       slverr, new_value, old_value));
      shadow_prune_count = {24'h0, value[7:0]};
    end
    expect_settings();
    expect_register(REGIONS_ACCEPTED, counters[0], 32'hFFFF_FFFF);
    expect_register(RESULTS_SENT, counters[1], 32'hFFFF_FFFF);
    expect_register(RESULTS_FLAGGED, counters[2], 32'hFFFF_FFFF);
    expect_register(LANES, lanes_value, 32'hFFFF_FFFF);

    // core reset of the shortest length, with a dropped beat held valid
    register_write(KMER_LENGTH, 32'd21, 4'hF, 1'b0);
    register_write(QUALITY_THRESHOLD, 32'd33, 4'hF, 1'b0);
    register_write(CONTROL, 32'h1, 4'hF, 1'b0);
    present_probe();
    pulse_core_reset(3, 0);
    expect_reset_values();

    // core resets that meet a write and a read
    register_write(KMER_LENGTH, 32'd23, 4'hF, 1'b0);
    present_probe();
    pulse_core_reset(48, 1);
    expect_reset_values();
    register_write(KMER_LENGTH, 32'd23, 4'hF, 1'b0);
    present_probe();
    pulse_core_reset(48, 2);
    expect_reset_values();

    // short core reset inside a pending write
    register_write(KMER_LENGTH, 32'd23, 4'hF, 1'b0);
    apb_setup(1'b1, KMER_LENGTH, 32'd27, 4'hF);
    apb_access_phase(mark);
    @(posedge apb_clk);
    repeat (3)
      @(negedge core_clk);
    present_probe();
    pulse_core_reset(3, 0);
    apb_complete(mark, value, slverr);
    if (slverr !== 1'b1)
      fail("APB write pending across a short core reset ends without pslverr");
    expect_reset_values();

    // intake open after the resets
    apb_release();
    present_probe();
    wait_probe(50, taken);
    if (!taken)
      fail("intake takes no beat after the core resets");
  endtask

  // intake with every slot taken
  // The results are held from a flagged beat on, so regions pile up in the slots. The
  // flagged first beat of a later region is presented once STATUS shows all eight slots
  // taken, and tready must stay low from the first edge that sees it until the results are
  // let go.
  localparam int unsigned FULL_HOLD_CYCLES = 400;

  bit slots_full_window = 1'b0;

  task automatic wait_for_full_slots();
    logic [31:0] value;
    int unsigned polls;

    s_axis_read_tvalid = 1'b0;
    apb_acquire();
    polls = 0;
    do begin
      register_read(STATUS, value);
      polls++;
      if (polls > STATUS_POLLS)
        fail($sformatf("STATUS stays %h while the results are held, so the slots never fill", value));
    end while (value[7:0] != 8'hFF);
    apb_release();
  endtask

  task automatic expect_intake_closed();
    slots_full_window = 1'b1;
    repeat (FULL_HOLD_CYCLES)
      @(negedge core_clk);
    slots_full_window = 1'b0;
    hap_ready_held = 1'b0;
  endtask

  always @(posedge core_clk)
    if (slots_full_window && s_axis_read_tready !== 1'b0)
      fail("s_axis_read_tready set at a region's first beat while all eight slots are taken");

  // partition base ports
  // Every region's beats must reach its partition's base port exactly once and in order, as
  // the dispatch of the case's part_beats.hex gives them. The probes that read the ports are
  // bound into the design, so tb/run_bench.sh alone compiles them. While core_rst_n is low the
  // ports are not read, and a region that a port has only in part is dropped.
  localparam int PORT_BEAT_LIMIT = 1 << 18;

  logic [35:0] port_records [PORT_BEAT_LIMIT];
  int          port_beat_count = 0;
  int          port_first_of_tag [256];
  int          port_length_of_tag [256];
  bit          port_delivered [256];
  int          port_tag [4];
  int          port_position [4];

  task automatic load_port_beats();
    string path;
    int first;

    for (int tag = 0; tag < 256; tag++) begin
      port_first_of_tag[tag] = -1;
      port_delivered[tag] = 1'b0;
    end
    for (int part = 0; part < 4; part++)
      port_position[part] = 0;

    port_records[0] = '1;
    path = {case_folder, "/part_beats.hex"};
    $readmemh(path, port_records);
    if (port_records[0][35:32] != '0)
      fail($sformatf("%s holds no record count", path));
    port_beat_count = int'(port_records[0][31:0]);
    if (port_beat_count < 1 || port_beat_count >= PORT_BEAT_LIMIT)
      fail($sformatf("%s gives %0d beats", path, port_beat_count));
    first = 1;
    for (int index = 1; index <= port_beat_count; index++) begin
      if (port_records[index][32]) begin
        if (port_first_of_tag[port_records[first][7:0]] >= 0)
          fail($sformatf("%s holds tag %0d twice", path, port_records[first][7:0]));
        port_first_of_tag[port_records[first][7:0]] = first;
        port_length_of_tag[port_records[first][7:0]] = index - first + 1;
        first = index + 1;
      end
    end
    if (first != port_beat_count + 1)
      fail($sformatf("%s ends inside a region", path));
  endtask

  function automatic void take_port_beat(input int part, input logic [31:0] data, input logic last);
    int tag;
    int position;
    logic [32:0] expected;

    if (port_position[part] == 0) begin
      tag = int'(data[7:0]);
      if (port_first_of_tag[tag] < 0)
        fail($sformatf("partition %0d takes a header %h whose tag the case doesn't send", part, data));
      if (port_delivered[tag])
        fail($sformatf("partition %0d takes region tag %0d a second time", part, tag));
      port_tag[part] = tag;
    end
    tag = port_tag[part];
    position = port_position[part];
    expected = port_records[port_first_of_tag[tag] + position][32:0];
    if ({last, data} !== expected)
      fail($sformatf("partition %0d takes %b %h as beat %0d of region tag %0d, expected %b %h", part, last, data,
                     position, tag, expected[32], expected[31:0]));
    port_position[part] = position + 1;
    if (last) begin
      port_delivered[tag] = 1'b1;
      port_position[part] = 0;
    end
  endfunction

  // The probes of tb/lre_top_probes.sv count themselves here and call take_port_beat.
  int port_probes = 0;

  always @(posedge core_clk)
    if (!core_rst_n)
      for (int part = 0; part < 4; part++)
        port_position[part] = 0;

  task automatic check_all_delivered();
    $display("partition port probes: %0d", port_probes);
    if (port_probes == 0)
      return;
    if (port_probes != 4)
      fail($sformatf("%0d partition port probes, expected 4", port_probes));
    for (int index = 0; index < result_count; index++) begin
      int tag;

      tag = int'(expected_records[result_first[index]][7:0]);
      if (!result_optional[index] && !port_delivered[tag])
        fail($sformatf("region tag %0d never reached its partition whole", tag));
    end
  endtask

  // initial reset
  task automatic initial_reset();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4)
      @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8)
      @(negedge core_clk);
    repeat (4)
      @(negedge apb_clk);
    @(negedge core_clk);
    last_progress_edge = core_edge;
    checks_enabled = 1'b1;
    protocol_checks = 1'b1;
  endtask

  initial begin : main
    logic [31:0] value;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (core_period_ns < CORE_PERIOD_NS - 0.0005 || core_period_ns > CORE_PERIOD_NS + 0.0005)
      fail($sformatf("+period_ns=%0.3f asked for, but core_clk runs at %0.3f ns", core_period_ns, CORE_PERIOD_NS));
    case_folder = {cases_root, "/", test_name};
    random_state = (seed * 32'd2654435761) | 32'h1;
    workload_run = test_name == "workload";
    if (!workload_run) begin
      gap_percent = 10 + (seed * 7) % 30;
      backpressure_percent = 20 + (seed * 13) % 50;
    end
    $display("test %s, seed %0d, core clock %0.3f ns, input gaps %0d%%, result backpressure %0d%%", test_name, seed,
             core_period_ns, gap_percent, backpressure_percent);

    load_case();
    load_port_beats();
    load_build_cycles();
    initial_reset();
    apb_acquire();
    register_read(LANES, lanes_value);
    apb_release();

    if (test_name == "registers")
      registers_before_traffic();

    feed_intake();
    wait_for_results();
    apb_acquire();
    wait_until_idle();
    check_counters();
    apb_release();
    check_all_received();
    check_all_delivered();
    if (build_cycles_compared == 0)
      fail("no build-cycle word was compared with the cycle model");
    $display("%0d results received (%0d since the last core reset), %0d core resets, %0d APB resets, %0d cycles",
             results_received, results_since_reset, core_reset_count, apb_reset_count, core_edge);

    if (prompt_count > 0)
      $display("%0d regions taken at once, the longest after %0d cycles", prompt_count, prompt_longest);

    if (test_name == "registers")
      registers_after_traffic();

    if (workload_run) begin
      apb_acquire();
      report_figure();
      apb_release();
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
