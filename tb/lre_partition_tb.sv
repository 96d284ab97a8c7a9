`timescale 1ns/1ps

// Self-checking testbench of lre_partition
module lre_partition_tb;

  localparam int BEAT_LIMIT = 1 << 19;
  localparam int WORD_LIMIT = 1 << 17;
  localparam int REGION_LIMIT = 256;

  // A search over a nearly full node table keeps both streams quiet for about
  // 150,000 cycles, so the watchdog allows a million.
  localparam int unsigned IDLE_LIMIT = 1000000;
  localparam int unsigned CYCLE_LIMIT = 20000000;

  // DUT ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;

  logic        base_valid = 1'b0;
  logic        base_ready;
  logic [31:0] base_data = '0;
  logic        base_last = 1'b0;

  logic        hap_valid;
  logic        hap_ready = 1'b0;
  logic [31:0] hap_data;
  logic        hap_last;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  lre_partition dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .base_valid (base_valid),
    .base_ready (base_ready),
    .base_data  (base_data),
    .base_last  (base_last),
    .hap_valid  (hap_valid),
    .hap_ready  (hap_ready),
    .hap_data   (hap_data),
    .hap_last   (hap_last),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // edge counter
  int unsigned core_edge = 0;
  int unsigned last_progress_edge = 0;
  bit          checks_enabled = 1'b0;
  bit          protocol_checks = 1'b0;

  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  // run settings
  // The bench can't read LANES from the partition, so it takes the default
  // of lre_partition (4) unless +lanes= says otherwise.
  string       test_name = "";
  string       case_folder = "";
  string       cases_root = "tests/cases";
  int unsigned seed = 1;
  int unsigned lane_count = 4;
  int unsigned gap_percent = 0;
  int unsigned backpressure_percent = 0;
  bit          workload_run = 1'b0;
  bit          reset_run = 1'b0;
  bit          failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL: %s (cycle %0d, %0t)", message, core_edge, $time);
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

  // clock
  // The clock uses a constant delay. A delay computed at run time might be
  // zero, and to allow for that the simulator schedules the whole design in
  // its active region, which makes every run about 40% slower. A +period_ns
  // other than CORE_PERIOD_NS therefore fails the run.
  localparam real CORE_PERIOD_NS = 0.87;

  real core_period_ns = CORE_PERIOD_NS;

  initial
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // case files
  logic [35:0] beat_records [BEAT_LIMIT];
  logic [39:0] expected_records [WORD_LIMIT];
  int          beat_count = 0;
  int          expected_count = 0;

  int          result_count = 0;
  int          result_first [REGION_LIMIT];
  int          result_words [REGION_LIMIT];
  bit          result_optional [REGION_LIMIT];
  bit          result_used [REGION_LIMIT];
  int          result_of_tag [256];

  int          region_count = 0;
  int          region_first [REGION_LIMIT];
  int          region_result [REGION_LIMIT];
  logic [7:0]  region_tag [REGION_LIMIT];
  bit          region_received [REGION_LIMIT];
  bit          region_dropped [REGION_LIMIT];
  int          region_of_beat [BEAT_LIMIT];

  task automatic load_case();
    string path;

    for (int tag = 0; tag < 256; tag++)
      result_of_tag[tag] = -1;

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
      if (result_count >= REGION_LIMIT)
        fail("expected.hex holds too many results");
      tag = expected_records[first][7:0];
      if (result_of_tag[tag] >= 0)
        fail($sformatf("expected.hex holds tag %0d twice", tag));
      result_of_tag[tag] = result_count;
      result_first[result_count] = first;
      result_words[result_count] = position - first + 1;
      result_optional[result_count] = optional;
      result_used[result_count] = 1'b0;
      result_count++;
    end

    beat_records[0] = '1;
    path = {case_folder, "/part_beats.hex"};
    $readmemh(path, beat_records);
    if (beat_records[0][35:32] != '0)
      fail($sformatf("%s holds no record count", path));
    beat_count = int'(beat_records[0][31:0]);
    if (beat_count < 1 || beat_count >= BEAT_LIMIT)
      fail($sformatf("%s gives %0d beats", path, beat_count));
    if (!beat_records[beat_count][32])
      fail("part_beats.hex ends inside a region");

    // regions, each a header and its code beats
    for (int index = 1; index <= beat_count; index++) begin
      logic [31:0] header;
      int result;

      header = beat_records[index][31:0];
      if (region_count >= REGION_LIMIT)
        fail("part_beats.hex holds too many regions");
      if (header[31:23] != '0 || header[12:8] < 5'd15)
        fail($sformatf("part_beats.hex beat %0d is no header: %h", index, header));
      result = result_of_tag[header[7:0]];
      if (result < 0)
        fail($sformatf("region tag %0d has no expected result", header[7:0]));
      if (result_used[result])
        fail($sformatf("region tag %0d is sent twice", header[7:0]));
      result_used[result] = 1'b1;
      region_first[region_count] = index;
      region_tag[region_count] = header[7:0];
      region_result[region_count] = result;
      region_received[region_count] = 1'b0;
      region_dropped[region_count] = 1'b0;
      region_of_beat[index] = region_count;
      while (!beat_records[index][32]) begin
        index++;
        region_of_beat[index] = region_count;
      end
      region_count++;
    end
    for (int result = 0; result < result_count; result++)
      if (!result_used[result] && !result_optional[result])
        fail($sformatf("expected result tag %0d belongs to no region of part_beats.hex",
                       expected_records[result_first[result]][7:0]));
    $display("case %s: %0d beats, %0d regions", case_folder, beat_count, region_count);
  endtask

  // watchdog
  always @(posedge core_clk) begin
    if (checks_enabled && core_edge - last_progress_edge > IDLE_LIMIT)
      fail($sformatf("watchdog: no transfer on either stream for %0d cycles", IDLE_LIMIT));
    if (core_edge > CYCLE_LIMIT)
      fail("watchdog: run exceeds its cycle limit");
  end

  // base stream monitor
  bit base_fire = 1'b0;

  always @(posedge core_clk) begin
    base_fire <= base_valid && base_ready;
    if (checks_enabled && base_valid && base_ready)
      last_progress_edge = core_edge;
  end

  // reset window
  // Edges are numbered from 1 at the first rising edge. The monitors see the
  // number of the current edge as core_edge + 1.
  int unsigned window_first = 1;
  int unsigned window_last = 0;
  int unsigned base_ready_edge = 0;

  always @(posedge core_clk) begin
    if (core_edge + 1 >= window_first && core_edge + 1 <= window_last) begin
      if (base_valid && base_ready)
        fail($sformatf("base transfer at edge t0 + %0d of a reset", core_edge + 2 - window_first));
      if (hap_valid && hap_ready)
        fail($sformatf("result transfer at edge t0 + %0d of a reset", core_edge + 2 - window_first));
    end
    if (core_edge + 1 == base_ready_edge && !(base_valid && base_ready))
      fail("partition takes no header at edge t1 + 1 of a reset");
  end

  // result collector
  bit              collecting = 1'b0;
  logic [31:0]     collected [$];
  int              in_flight [$];
  longint unsigned insertion_sum = 0;
  longint unsigned cycle_sum = 0;
  int unsigned     results_received = 0;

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
    int region;
    int result;
    int words;
    int first;
    logic [7:0] tag;

    tag = collected[0][7:0];
    if (in_flight.size() == 0)
      fail($sformatf("result tag %0d arrives with no region in flight", tag));
    region = in_flight.pop_front();
    if (tag != region_tag[region]) begin
      foreach (in_flight[later])
        if (region_tag[in_flight[later]] == tag)
          fail($sformatf("result tag %0d arrives before that of the earlier region tag %0d", tag,
                         region_tag[region]));
      fail($sformatf("result tag %0d arrives where region tag %0d is next, and no region in flight has it", tag,
                     region_tag[region]));
    end
    result = region_result[region];
    words = result_words[result];
    first = result_first[result];
    for (int word = 0; word < words && word < collected.size(); word++) begin
      if (!expected_records[first + word][33] && collected[word] !== expected_records[first + word][31:0])
        fail($sformatf("result tag %0d word %0d is %h, expected %h", tag, word, collected[word],
                       expected_records[first + word][31:0]));
    end
    if (collected.size() != words)
      fail($sformatf("result tag %0d has %0d words, expected %0d", tag, collected.size(), words));
    region_received[region] = 1'b1;
    results_received++;
    insertion_sum += 64'(collected[1]);
    cycle_sum += 64'(collected[2]);
    $display("result tag %0d: status %0d, %0d haplotypes, %0d insertions, %0d build cycles", tag,
             collected[0][10:8], collected[0][14:11], collected[1], collected[2]);
  endfunction

  always @(posedge core_clk) begin
    int length;

    if (checks_enabled && hap_valid && hap_ready) begin
      last_progress_edge = core_edge;
      if (!collecting) begin
        collecting = 1'b1;
        collected.delete();
      end
      collected.push_back(hap_data);
      length = collected_length();
      if (hap_last) begin
        assert (length == collected.size())
          else fail($sformatf("hap_last after %0d words of a result whose header gives %0d", collected.size(),
                              length));
        finish_result();
        collecting = 1'b0;
      end else begin
        assert (length < 0 || length > collected.size())
          else fail($sformatf("no hap_last at the end of a result of %0d words", length));
      end
    end

    // A reset cuts a result partly sent.
    if (core_edge + 1 == window_first) begin
      collecting = 1'b0;
      collected.delete();
    end
  end

  // build cycles against the cycle model
  // The cycle model follows the banks register for register, and word 2 of
  // every region stayed within 2 cycles of it on the cases. Input gaps delay
  // a build by an amount that the model doesn't know, so only runs without
  // gaps compare the word.
  localparam int BUILD_CYCLE_TOLERANCE = 4;

  bit          model_cycles_known [256];
  int unsigned model_cycles [256];
  bit          build_cycles_checked = 1'b0;
  int unsigned build_cycles_compared = 0;
  int          timed_word = 0;
  logic [7:0]  timed_tag = '0;

  task automatic load_build_cycles();
    logic [39:0] records [REGION_LIMIT + 1];
    string path;
    int count;

    path = {case_folder, "/build_cycles.hex"};
    records[0] = '1;
    $readmemh(path, records);
    if (records[0][39:32] != '0)
      fail($sformatf("%s holds no record count", path));
    count = int'(records[0][31:0]);
    if (count < 1 || count > REGION_LIMIT)
      fail($sformatf("%s gives %0d regions", path, count));
    for (int index = 1; index <= count; index++) begin
      model_cycles_known[records[index][39:32]] = 1'b1;
      model_cycles[records[index][39:32]] = records[index][31:0];
    end
    for (int region = 0; region < region_count; region++)
      if (!model_cycles_known[region_tag[region]])
        fail($sformatf("%s has no build cycles for region tag %0d", path, region_tag[region]));
    build_cycles_checked = gap_percent == 0;
  endtask

  function automatic void check_build_cycles(input logic [7:0] tag, input logic [31:0] cycles);
    longint difference;

    difference = longint'(cycles) - longint'(model_cycles[tag]);
    if (difference > BUILD_CYCLE_TOLERANCE || difference < -BUILD_CYCLE_TOLERANCE)
      fail($sformatf("result tag %0d reports %0d build cycles, the cycle model %0d", tag, cycles,
                     model_cycles[tag]));
    build_cycles_compared++;
  endfunction

  always @(posedge core_clk) begin
    if (checks_enabled && build_cycles_checked && hap_valid && hap_ready) begin
      if (timed_word == 0)
        timed_tag = hap_data[7:0];
      if (timed_word == 2)
        check_build_cycles(timed_tag, hap_data);
      timed_word = hap_last ? 0 : timed_word + 1;
    end
    if (core_edge + 1 == window_first)
      timed_word = 0;
  end

  // stream protocol
  assert property (@(posedge core_clk) disable iff (!protocol_checks)
    hap_valid && !hap_ready |=> hap_valid && $stable({hap_data, hap_last}))
    else fail("hap stream changes or drops valid before ready");

  assert property (@(posedge core_clk) disable iff (!protocol_checks)
    !$isunknown({hap_valid, base_ready}))
    else fail("stream valid or ready unknown after reset");

  assert property (@(posedge core_clk) disable iff (!protocol_checks)
    base_valid && !base_ready |=> base_valid && $stable({base_data, base_last}))
    else fail("bench drops or changes a base beat before ready");

  // result ready
  bit hap_ready_forced = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      hap_ready = hap_ready_forced || !chance(backpressure_percent);
    end
  end

  // base driver
  int unsigned reset_count = 0;
  int          mid_region_beat = -1;
  bit          mid_result_reset_done = 1'b0;

  task automatic present_beat(input int index);
    base_valid = 1'b1;
    base_data = beat_records[index][31:0];
    base_last = beat_records[index][32];
  endtask

  // Drives core_rst_n low for the given number of edges with the current beat
  // held valid. Regions in flight are dropped, and the driver goes on from
  // the next header, which must be taken at t1 + 1. Returns at the negedge
  // after that edge.
  task automatic pulse_reset(input int unsigned edges, inout int index);
    int unsigned t0;
    int unsigned t1;
    int region;

    hap_ready_forced = 1'b1;
    hap_ready = 1'b1;
    protocol_checks = 1'b0;
    core_rst_n = 1'b0;
    t0 = core_edge + 1;
    window_first = t0 + 1;
    window_last = 32'hFFFF_FFFF;
    reset_count++;
    $display("reset %0d at edge %0d for %0d edges", reset_count, t0, edges);

    @(negedge core_clk);
    while (in_flight.size() > 0)
      region_dropped[in_flight.pop_front()] = 1'b1;
    region = region_of_beat[index];
    if (index != region_first[region]) begin
      region_dropped[region] = 1'b1;
      region++;
      if (region >= region_count)
        fail("no region left to send after a reset");
      index = region_first[region];
    end
    present_beat(index);

    repeat (edges - 1)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    t1 = core_edge + 1;
    window_last = t1;
    base_ready_edge = t1 + 1;
    while (core_edge < t1 + 1)
      @(negedge core_clk);
    protocol_checks = 1'b1;
    hap_ready_forced = 1'b0;
  endtask

  function automatic bit mid_result_reset_due(input int index);
    int region;

    if (!reset_run || mid_result_reset_done || mid_region_beat >= 0)
      return 1'b0;
    if (!collecting || collected.size() < 2)
      return 1'b0;
    region = region_of_beat[index];
    if (index != region_first[region])
      region++;
    return region < region_count;
  endfunction

  task automatic feed_partition();
    int index;
    bit taken;

    index = 1;
    while (index <= beat_count) begin
      while (gap_percent > 0 && chance(gap_percent)) begin
        base_valid = 1'b0;
        @(negedge core_clk);
      end
      present_beat(index);

      taken = 1'b0;
      if (index == mid_region_beat) begin
        mid_region_beat = -1;
        pulse_reset(3, index);
        taken = 1'b1;
      end
      while (!taken) begin
        if (mid_result_reset_due(index)) begin
          mid_result_reset_done = 1'b1;
          pulse_reset(5 + next_random() % 8, index);
          taken = 1'b1;
        end else begin
          @(negedge core_clk);
          taken = base_fire;
        end
      end

      if (index == region_first[region_of_beat[index]])
        in_flight.push_back(region_of_beat[index]);
      index++;
    end
    base_valid = 1'b0;
  endtask

  // beats at the port
  // Each transfer must carry the next beat of part_beats.hex. After a reset the driver goes on
  // from the held beat when it is a header, else from the next region's header.
  int port_next = 1;
  bit port_after_reset = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_after_reset = 1'b1;
    end else if (checks_enabled && base_valid && base_ready) begin
      if (port_after_reset && port_next <= beat_count && port_next != region_first[region_of_beat[port_next]])
        port_next = region_of_beat[port_next] + 1 < region_count ? region_first[region_of_beat[port_next] + 1]
                                                                 : beat_count + 1;
      port_after_reset = 1'b0;
      if (port_next > beat_count)
        fail($sformatf("port takes beat %h after the last beat of the case", base_data));
      if ({base_last, base_data} !== beat_records[port_next][32:0])
        fail($sformatf("port takes %b %h as beat %0d, expected %b %h", base_last, base_data, port_next,
                       beat_records[port_next][32], beat_records[port_next][31:0]));
      port_next++;
    end
  end

  task automatic check_all_sent();
    if (port_next != beat_count + 1)
      fail($sformatf("port took beats up to %0d of %0d", port_next - 1, beat_count));
  endtask

  // Picks a beat in the middle of the code beats of a region that has a
  // region after it, for the reset while a region is being sent.
  task automatic choose_reset_points();
    for (int region = 1; region + 1 < region_count && mid_region_beat < 0; region++) begin
      int beats;

      beats = region_first[region + 1] - region_first[region] - 1;
      if (beats >= 4)
        mid_region_beat = region_first[region] + 1 + beats / 2;
    end
    if (mid_region_beat < 0)
      fail("the case has no region fit for a reset while it is sent");
  endtask

  // end of run
  task automatic finish_run();
    while (in_flight.size() > 0)
      @(negedge core_clk);
    repeat (300)
      @(negedge core_clk);
    if (hap_valid || collecting)
      fail("the partition sends a result with no region in flight");
    for (int region = 0; region < region_count; region++)
      if (!region_received[region] && !region_dropped[region])
        fail($sformatf("no result for region %0d (tag %0d)", region, region_tag[region]));
    if (reset_run && (mid_region_beat >= 0 || !mid_result_reset_done))
      fail("a planned reset was never applied");
    $display("%0d results received, %0d resets, %0d cycles", results_received, reset_count, core_edge);
  endtask

  task automatic report_figure();
    longint unsigned rate;

    if (cycle_sum == 0)
      fail("no region was built, so the rate can't be measured");
    rate = (64'd1000 * insertion_sum) / (64'(lane_count) * cycle_sum);
    $display("%0d insertions in %0d build cycles at %0d lanes", insertion_sum, cycle_sum, lane_count);
    $display("FIGURE kmer_rate_permille %0d", rate);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lane_count));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (core_period_ns < CORE_PERIOD_NS - 0.0005 || core_period_ns > CORE_PERIOD_NS + 0.0005)
      fail($sformatf("+period_ns=%0.3f asked for, but core_clk runs at %0.3f ns", core_period_ns, CORE_PERIOD_NS));
    case_folder = {cases_root, "/", test_name};
    random_state = (seed * 32'd2654435761) | 32'h1;
    workload_run = test_name == "workload";
    reset_run = test_name == "resets";
    if (!workload_run) begin
      gap_percent = 10 + (seed * 7) % 30;
      backpressure_percent = 20 + (seed * 13) % 50;
    end
    $display("test %s, seed %0d, clock %0.3f ns, input gaps %0d%%, result backpressure %0d%%", test_name, seed,
             core_period_ns, gap_percent, backpressure_percent);

    load_case();
    load_build_cycles();
    if (reset_run)
      choose_reset_points();

    // initial reset
    repeat (8)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4)
      @(negedge core_clk);
    last_progress_edge = core_edge;
    checks_enabled = 1'b1;
    protocol_checks = 1'b1;

    feed_partition();
    check_all_sent();
    finish_run();
    if (build_cycles_checked && build_cycles_compared == 0)
      fail("no build-cycle word was compared with the cycle model");
    if (workload_run)
      report_figure();

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
