`timescale 1ns/100fs

// Unit bench of the APB register bridge and the register block under resets of one side
module lre_bridge_tb;

  localparam logic [11:0] PRUNE_ADDRESS = 12'h00C;
  localparam logic [9:0]  PRUNE_WORD = 10'h003;
  localparam logic [7:0]  PRUNE_RESET = 8'd2;
  localparam int          APB_TIMEOUT = 200;

  // Times in 100 fs steps
  localparam longint CORE_PERIOD = 8700;
  localparam longint CORE_FIRST_RISE = 4350;
  localparam longint APB_PERIOD = 100000;

  // Clocks
  // apb_clk starts 0.3 ps off the 1 ps grid of core_clk's edges and is only ever stretched by whole
  // picoseconds, so no edges of the two clocks coincide and neither side samples a change of the other
  // in its own time step.

  logic    core_clk = 1'b0;
  logic    apb_clk = 1'b0;
  realtime apb_stretch = 0.0;

  always #0.435 core_clk = ~core_clk;

  initial begin
    #2.7103;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #2.5;
      if (apb_stretch > 0.0)
        #(apb_stretch);
      apb_stretch = 0.0;
      #2.5;
    end
  end

  // Design under test

  logic        core_port_reset_n = 1'b0;
  logic        apb_port_reset_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [7:0]  access_write_data;
  logic        access_strobe;
  logic [31:0] access_read_data;
  logic        access_error;

  lre_apb_bridge u_bridge (
    .apb_clk           (apb_clk),
    .apb_port_reset_n  (apb_port_reset_n),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_clk          (core_clk),
    .core_port_reset_n (core_port_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_strobe     (access_strobe),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  lre_regs #(
    .LANES (4)
  ) u_regs (
    .clk                 (core_clk),
    .port_reset_n        (core_port_reset_n),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_strobe       (access_strobe),
    .access_read_data    (access_read_data),
    .access_error        (access_error),
    .enable              (),
    .kmer_length         (),
    .quality_threshold   (),
    .prune_count         (),
    .partition_busy      (),
    .slot_occupied       (8'd0),
    .region_open         (1'b0),
    .region_started      (1'b0),
    .region_sent         (4'd0),
    .result_taken        (4'd0),
    .result_sent         (1'b0),
    .result_flagged      (1'b0),
    .header_valid        (4'd0),
    .header_insertions   (32'd0),
    .header_build_cycles (32'd0)
  );

  // Core side record
  // The bench reads two of the bridge's own registers: request, to tell when an access's request can have
  // reached the core side, and acknowledge, to tell when the core side answered. Edge numbers count core_clk
  // rising edges, and t0 is the first that samples the port reset low. The answer edge is the edge after which
  // the acknowledge first reads 1, taken at the falling edge so that it never races the bridge's own update.
  // A write pulse is numbered by the edge that samples it. The bridge and the register block both take the port
  // reset through a register, so both are in reset at edges t0 + 1 to t1: a pulse seen at t0 + 1 was sent at t0,
  // before the reset, and meets a register block that ignores it, and one seen at t0 + 2 to t1 + 1 was sent in
  // the reset.

  typedef struct {
    longint     edge_number;
    logic [9:0] address;
    logic [7:0] data;
    logic       strobe;
  } pulse_t;

  longint  core_edge = 0;
  bit      core_reset_before = 1'b0;
  longint  reset_start_edge = -1;
  longint  reset_end_edge = -1;
  realtime reset_start_time;
  realtime reset_end_time;
  bit      watch_request = 1'b0;
  longint  request_edge = -1;
  longint  answer_edge = -1;
  pulse_t  pulses [$];

  always @(posedge core_clk) begin
    core_edge++;
    if (!core_port_reset_n && core_reset_before) begin
      reset_start_edge = core_edge;
      reset_start_time = $realtime;
    end
    if (core_port_reset_n && !core_reset_before) begin
      reset_end_edge = core_edge;
      reset_end_time = $realtime;
    end
    core_reset_before = core_port_reset_n;
    if (watch_request && request_edge < 0 && u_bridge.request)
      request_edge = core_edge;
    if (access_valid && access_write)
      pulses.push_back('{core_edge, access_address, access_write_data, access_strobe});
  end

  always @(negedge core_clk)
    if (watch_request && answer_edge < 0 && u_bridge.acknowledge)
      answer_edge = core_edge;

  // APB side record

  longint      apb_setups = 0;
  realtime     setup_time;
  longint      apb_completions = 0;
  realtime     completion_time;
  logic [31:0] completed_data;
  bit          completed_error;

  always @(posedge apb_clk) begin
    if (apb_psel && !apb_penable) begin
      apb_setups++;
      setup_time = $realtime;
    end
    if (apb_psel && apb_penable && apb_pready) begin
      apb_completions++;
      completion_time = $realtime;
      completed_data = apb_prdata;
      completed_error = apb_pslverr;
    end
  end

  // Failures

  int    printed = 20;
  int    points = 0;
  int    failed_points = 0;
  int    check_failures = 0;
  int    outcome_failures = 0;
  bit    point_failed;
  int    point_check_mark;
  string point_name;

  function automatic void check_failed();
    check_failures++;
  endfunction

  function automatic void fail(input string reason);
    outcome_failures++;
    point_failed = 1'b1;
    if (outcome_failures <= printed)
      $display("OUTCOME FAIL %0.4f ns, %s: %s", $realtime, point_name, reason);
  endfunction

  function automatic void begin_point(input string name);
    point_name = name;
    point_failed = 1'b0;
    point_check_mark = check_failures;
    pulses.delete();
  endfunction

  function automatic bit end_point();
    bit failed;

    failed = point_failed || check_failures != point_check_mark;
    points++;
    failed_points += int'(failed);
    return failed;
  endfunction

  // Master

  bit     apb_abort = 1'b0;
  longint setups_driven = 0;
  bit     timed_out;

  task automatic apb_transfer(input bit write, input logic [7:0] value, output bit completed,
                              output logic [31:0] read_data, output bit error);
    longint mark;
    int     waited;

    completed = 1'b0;
    read_data = '0;
    error = 1'b0;
    timed_out = 1'b0;

    @(negedge apb_clk);
    if (apb_abort)
      return;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = PRUNE_ADDRESS;
    apb_pwdata = write ? {24'd0, value} : 32'd0;
    apb_pstrb = write ? 4'hF : 4'h0;
    setups_driven++;

    @(negedge apb_clk);
    if (apb_abort)
      return;
    apb_penable = 1'b1;
    mark = apb_completions;

    waited = 0;
    while (apb_completions == mark) begin
      @(negedge apb_clk);
      if (apb_abort)
        return;
      waited++;
      if (waited > APB_TIMEOUT) begin
        timed_out = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end

    completed = 1'b1;
    read_data = completed_data;
    error = completed_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // An access with no reset near it, which must complete without an error
  task automatic plain_access(input bit write, input logic [7:0] value, input string what, output logic [31:0] data);
    bit completed;
    bit error;

    apb_transfer(write, value, completed, data, error);
    if (!completed)
      fail($sformatf("%s not completed in %0d apb_clk cycles", what, APB_TIMEOUT));
    else if (error)
      fail($sformatf("%s completes with pslverr", what));
  endtask

  task automatic settle(input int cycles);
    repeat (cycles)
      @(negedge apb_clk);
  endtask

  // Both sides reset together, to go on after an access that never completed
  task automatic recover();
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    core_port_reset_n = 1'b0;
    apb_port_reset_n = 1'b0;
    settle(4);
    #1.0;
    core_port_reset_n = 1'b1;
    apb_port_reset_n = 1'b1;
    settle(4);
  endtask

  // Stretches the current low phase of apb_clk so that the next setup edge, one cycle after the coming
  // rising edge, falls the given number of 100 fs steps after a core_clk rising edge. Call at a falling edge.
  task automatic align_setup(input longint phase);
    longint now;
    longint landing;
    longint stretch;

    now = longint'($realtime * 10000.0);
    landing = now + APB_PERIOD / 2 + APB_PERIOD;
    stretch = (phase - (landing - CORE_FIRST_RISE) % CORE_PERIOD + 2 * CORE_PERIOD) % CORE_PERIOD;
    apb_stretch = real'(stretch) / 10000.0;
  endtask

  function automatic string kind(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Values written
  // Never zero, and never PRUNE_COUNT's reset value, so that an error read and a reset register both stand out.

  logic [7:0] values [8] = '{8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h96, 8'h69, 8'hF0, 8'h0F};
  int         value_index = 0;

  function automatic logic [7:0] next_value();
    value_index = (value_index + 1) % 8;
    return values[value_index];
  endfunction

  // Core reset across an access

  localparam int CORE_LENGTHS [11] = '{1, 2, 3, 4, 5, 7, 10, 15, 22, 33, 50};
  localparam longint PHASES [4] = '{503, 2203, 4403, 6603};

  typedef enum int {COMPLETED_BEFORE, ANSWERED, WITHDRAWN, PENDING, BOUNDARY, AFTER} meeting_t;

  string meeting_names [6] = '{"completed before the reset", "answered at t0 - 7 or earlier",
                               "answered at t0 - 6 to t0", "reached the core before the reset ended",
                               "reached the core at the reset's end", "reached the core after the reset"};
  int    meetings [2][6];
  int    core_points [2];
  int    core_failed [2];

  task automatic core_reset_after_setup(input longint mark, input int offset, input int length);
    wait (apb_setups != mark);
    repeat (offset)
      @(posedge core_clk);
    @(negedge core_clk);
    core_port_reset_n = 1'b0;
    repeat (length)
      @(posedge core_clk);
    @(negedge core_clk);
    core_port_reset_n = 1'b1;
    wait (reset_end_edge > reset_start_edge);
  endtask

  // The classes follow the specification. An access answered at t0 - 7 or earlier keeps its answer, and the
  // reset withdraws an answer given at t0 - 6 to t0, both exactly at the edge. One that the core side had not
  // answered by t0, or whose request reached it in reset, ends with an error, and one whose request reached the
  // core side only after the reset is served as usual. The request is seen by the core side two edges after the
  // first edge that samples it. Within one edge either side of the reset's end both outcomes are accepted,
  // because the specification does not place that boundary to the edge.
  function automatic meeting_t classify(input bit completed, input realtime done);
    longint seen;

    if (answer_edge >= 0 && answer_edge <= reset_start_edge - 7) begin
      if (completed && done < reset_start_time)
        return COMPLETED_BEFORE;
      return ANSWERED;
    end
    if (answer_edge >= 0 && answer_edge <= reset_start_edge)
      return WITHDRAWN;
    if (request_edge < 0)
      return AFTER;
    seen = request_edge + 2;
    if (seen <= reset_end_edge - 2)
      return PENDING;
    if (seen >= reset_end_edge + 2)
      return AFTER;
    return BOUNDARY;
  endfunction

  task automatic core_point(input bit write, input int length, input int offset, input int phase_index);
    logic [7:0]  earlier;
    logic [7:0]  value;
    logic [31:0] data;
    logic [31:0] read_back;
    bit          completed;
    bit          error;
    realtime     done;
    longint      mark;
    meeting_t    meeting;
    int          early;
    int          in_reset;
    int          late;

    settle(2);
    begin_point($sformatf("core reset of %0d edges at %0d after the setup edge of a %s, phase %0d", length,
                          offset, kind(write), phase_index));
    earlier = next_value();
    plain_access(1'b1, earlier, "write before the access", data);
    value = write ? next_value() : earlier;
    settle(4);
    pulses.delete();
    align_setup(PHASES[phase_index]);

    mark = apb_setups;
    request_edge = -1;
    answer_edge = -1;
    watch_request = 1'b1;
    fork
      apb_transfer(write, value, completed, data, error);
      core_reset_after_setup(mark, offset, length);
    join
    watch_request = 1'b0;
    done = completion_time;

    if (!completed) begin
      fail($sformatf("access not completed in %0d apb_clk cycles", APB_TIMEOUT));
      recover();
      void'(end_point());
      core_points[write]++;
      core_failed[write]++;
      return;
    end

    meeting = classify(completed, done);
    meetings[write][meeting]++;
    point_name = {point_name, ", ", meeting_names[meeting]};

    // A withdrawn answer may complete while the core side is still in reset
    if (error && done <= reset_end_time && meeting != WITHDRAWN)
      fail("error completion before the core reset has ended");

    early = 0;
    in_reset = 0;
    late = 0;
    foreach (pulses[index]) begin
      if (pulses[index].edge_number > reset_start_edge + 1 && pulses[index].edge_number <= reset_end_edge + 1) begin
        in_reset++;
        fail($sformatf("write pulse seen at t0 + %0d, sent inside the reset (t1 = t0 + %0d)",
                       pulses[index].edge_number - reset_start_edge, reset_end_edge - reset_start_edge));
      end else if (pulses[index].edge_number <= reset_start_edge + 1)
        early++;
      else
        late++;
      if (pulses[index].address != PRUNE_WORD || pulses[index].data != value || pulses[index].strobe !== 1'b1)
        fail($sformatf("write pulse to word %h with data %h and strobe %b, expected word %h, data %h",
                       pulses[index].address, pulses[index].data, pulses[index].strobe, PRUNE_WORD, value));
    end

    if (!write) begin
      if (pulses.size() != 0)
        fail($sformatf("%0d write pulses for a read", pulses.size()));
      case (meeting)
        COMPLETED_BEFORE, ANSWERED:
          if (error || data != {24'd0, earlier})
            fail($sformatf("read gives %h with pslverr %b, expected the answer %h without an error", data, error,
                           earlier));
        WITHDRAWN, PENDING:
          if (!error || data != 32'd0)
            fail($sformatf("read gives %h with pslverr %b, expected zero with an error", data, error));
        AFTER:
          if (error || data != {24'd0, PRUNE_RESET})
            fail($sformatf("read gives %h with pslverr %b, expected the reset value %h without an error", data,
                           error, PRUNE_RESET));
        default:
          if (!(error && data == 32'd0) && !(!error && data == {24'd0, PRUNE_RESET}))
            fail($sformatf("read gives %h with pslverr %b, expected zero with an error or %h without", data, error,
                           PRUNE_RESET));
      endcase
    end else begin
      if (pulses.size() > 1)
        fail($sformatf("write applied %0d times (%0d before the reset, %0d in it, %0d after it)", pulses.size(), early,
                       in_reset, late));
      case (meeting)
        COMPLETED_BEFORE, ANSWERED:
          if (error || early != 1 || late != 0)
            fail($sformatf("write ends with pslverr %b, %0d pulses before the reset and %0d after it, %s", error,
                           early, late, "expected no error and one pulse before"));
        WITHDRAWN, PENDING:
          if (!error || late != 0)
            fail($sformatf("write ends with pslverr %b, %0d pulses after the reset, expected an error and none after",
                           error, late));
        AFTER:
          if (error || early != 0 || late != 1)
            fail($sformatf("write ends with pslverr %b, %0d pulses before the reset and %0d after it, %s", error,
                           early, late, "expected no error and one pulse after"));
        default:
          if (!(error && late == 0) && !(!error && early == 0 && late == 1))
            fail($sformatf("write ends with pslverr %b, %0d pulses before the reset and %0d after it", error, early,
                           late));
      endcase
    end

    // Read back at once, which is in the first apb_clk cycle after the reset when that ended last
    plain_access(1'b0, 8'd0, "read back", read_back);
    if (read_back != {24'd0, (write && late != 0) ? value : PRUNE_RESET})
      fail($sformatf("read back gives %h, expected %h", read_back, (write && late != 0) ? value : PRUNE_RESET));
    if (pulses.size() > early + in_reset + late)
      fail("write pulse during the read back");

    core_points[write]++;
    core_failed[write] += int'(end_point());
  endtask

  // APB reset across an access
  // The master is reset with the slave, so it drops the access when the reset starts.

  int apb_points [2];
  int apb_failed [2];
  int apb_cut [2];

  task automatic apb_reset_after_setup(input longint mark, input int offset, input int length);
    wait (setups_driven != mark);
    repeat (offset)
      @(negedge apb_clk);
    #1.0;
    apb_port_reset_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_abort = 1'b1;
    repeat (length)
      @(posedge apb_clk);
    @(negedge apb_clk);
    #1.0;
    apb_port_reset_n = 1'b1;
    @(posedge apb_clk);
  endtask

  task automatic apb_point(input bit write, input int length, input int offset, input int phase_index);
    logic [7:0]  earlier;
    logic [7:0]  value;
    logic [7:0]  expected;
    logic [31:0] data;
    logic [31:0] read_back;
    bit          completed;
    bit          error;
    longint      mark;

    settle(2);
    begin_point($sformatf("APB reset of %0d edges at cycle %0d of a %s, phase %0d", length, offset,
                          kind(write), phase_index));
    earlier = next_value();
    plain_access(1'b1, earlier, "write before the access", data);
    value = write ? next_value() : earlier;
    settle(4);
    pulses.delete();
    align_setup(PHASES[phase_index]);

    mark = setups_driven;
    fork
      apb_transfer(write, value, completed, data, error);
      apb_reset_after_setup(mark, offset, length);
    join
    apb_abort = 1'b0;
    apb_cut[write] += int'(!completed);

    if (timed_out)
      fail($sformatf("access not completed in %0d apb_clk cycles", APB_TIMEOUT));
    if (completed && (error || (!write && data != {24'd0, earlier})))
      fail($sformatf("access before the reset gives %h with pslverr %b", data, error));
    if (completed && write && pulses.size() != 1)
      fail($sformatf("completed write applied %0d times", pulses.size()));

    // An access set up at the second edge that samples the reset released
    plain_access(1'b0, 8'd0, "read in the first cycle after the reset", read_back);
    repeat (8)
      @(posedge core_clk);

    if (!write && pulses.size() != 0)
      fail($sformatf("%0d write pulses for a read", pulses.size()));
    if (pulses.size() > 1)
      fail($sformatf("write applied %0d times", pulses.size()));
    foreach (pulses[index])
      if (pulses[index].address != PRUNE_WORD || pulses[index].data != value || pulses[index].strobe !== 1'b1)
        fail($sformatf("write pulse to word %h with data %h and strobe %b, expected word %h, data %h",
                       pulses[index].address, pulses[index].data, pulses[index].strobe, PRUNE_WORD, value));
    expected = pulses.size() == 1 ? value : earlier;
    if (read_back != {24'd0, expected})
      fail($sformatf("read after the reset gives %h, expected %h", read_back, expected));

    apb_points[write]++;
    apb_failed[write] += int'(end_point());
  endtask

  // Resets between accesses, each followed by an access in the first cycle after it

  int idle_points = 0;
  int idle_failed = 0;

  task automatic idle_core_point(input bit write, input int length, input int phase_index);
    logic [7:0]  value;
    logic [31:0] data;
    logic [31:0] read_back;

    settle(2);
    begin_point($sformatf("idle core reset of %0d edges, then a %s, phase %0d", length, kind(write),
                          phase_index));
    plain_access(1'b1, next_value(), "write before the reset", data);
    value = next_value();
    settle(4);
    pulses.delete();
    align_setup(PHASES[phase_index]);
    @(negedge core_clk);
    core_port_reset_n = 1'b0;
    repeat (length)
      @(posedge core_clk);
    @(negedge core_clk);
    core_port_reset_n = 1'b1;

    plain_access(write, value, "access in the first cycle after the reset", data);
    if (!write && data != {24'd0, PRUNE_RESET})
      fail($sformatf("read gives %h, expected the reset value %h", data, PRUNE_RESET));
    plain_access(1'b0, 8'd0, "read back", read_back);
    if (write && (pulses.size() != 1 || pulses[0].edge_number <= reset_end_edge))
      fail($sformatf("write applied %0d times, expected once after the reset", pulses.size()));
    if (!write && pulses.size() != 0)
      fail($sformatf("%0d write pulses for a read", pulses.size()));
    if (read_back != {24'd0, write ? value : PRUNE_RESET})
      fail($sformatf("read back gives %h, expected %h", read_back, write ? value : PRUNE_RESET));

    idle_points++;
    idle_failed += int'(end_point());
  endtask

  task automatic idle_apb_point(input bit write, input int length, input int phase_index);
    logic [7:0]  earlier;
    logic [7:0]  value;
    logic [31:0] data;
    logic [31:0] read_back;

    settle(2);
    begin_point($sformatf("idle APB reset of %0d edges, then a %s, phase %0d", length, kind(write),
                          phase_index));
    earlier = next_value();
    plain_access(1'b1, earlier, "write before the reset", data);
    value = write ? next_value() : earlier;
    settle(4);
    pulses.delete();
    align_setup(PHASES[phase_index]);
    @(negedge apb_clk);
    #1.0;
    apb_port_reset_n = 1'b0;
    repeat (length)
      @(posedge apb_clk);
    @(negedge apb_clk);
    #1.0;
    apb_port_reset_n = 1'b1;
    @(posedge apb_clk);

    plain_access(write, value, "access in the first cycle after the reset", data);
    if (!write && data != {24'd0, earlier})
      fail($sformatf("read gives %h, expected the unchanged %h", data, earlier));
    plain_access(1'b0, 8'd0, "read back", read_back);
    if (pulses.size() != int'(write))
      fail($sformatf("%0d write pulses, expected %0d", pulses.size(), int'(write)));
    if (read_back != {24'd0, value})
      fail($sformatf("read back gives %h, expected %h", read_back, value));

    idle_points++;
    idle_failed += int'(end_point());
  endtask

  // Run

  int longest_access = 0;

  initial begin
    int offsets;

    void'($value$plusargs("printed=%d", printed));

    repeat (6)
      @(posedge core_clk);
    @(negedge core_clk);
    core_port_reset_n = 1'b1;
    @(negedge apb_clk);
    #1.0;
    apb_port_reset_n = 1'b1;
    settle(4);

    // Undisturbed accesses give the span of the core reset sweep
    begin_point("accesses without a reset");
    for (int phase = 0; phase < 4; phase++) begin
      for (int write = 0; write < 2; write++) begin
        logic [7:0]  value;
        logic [31:0] data;
        int          cycles;

        settle(2);
        value = next_value();
        align_setup(PHASES[phase]);
        plain_access(write[0], value, "access without a reset", data);
        cycles = int'((completion_time - setup_time) / 0.87) + 1;
        if (cycles > longest_access)
          longest_access = cycles;
        plain_access(1'b0, 8'd0, "read back", data);
        if (write[0] && data != {24'd0, value})
          fail($sformatf("read back gives %h after writing %h", data, value));
      end
    end
    void'(end_point());
    offsets = longest_access + 8;
    $display("BASELINE an access completes within %0d core_clk cycles of its setup edge, %s %0d", longest_access,
             "so the core reset starts at 0 to", offsets - 1);

    for (int phase = 0; phase < 4; phase++)
      for (int write = 0; write < 2; write++)
        foreach (CORE_LENGTHS[length])
          for (int offset = 0; offset < offsets; offset++)
            core_point(write[0], CORE_LENGTHS[length], offset, phase);

    for (int phase = 0; phase < 4; phase++)
      for (int write = 0; write < 2; write++)
        for (int length = 1; length <= 3; length++)
          for (int offset = 0; offset < longest_access / 11 + 4; offset++)
            apb_point(write[0], length, offset, phase);

    for (int phase = 0; phase < 4; phase++)
      for (int write = 0; write < 2; write++) begin
        foreach (CORE_LENGTHS[length])
          idle_core_point(write[0], CORE_LENGTHS[length], phase);
        for (int length = 1; length <= 3; length++)
          idle_apb_point(write[0], length, phase);
      end

    for (int write = 0; write < 2; write++) begin
      string classes;

      classes = $sformatf("%0d %s", meetings[write][0], meeting_names[0]);
      for (int meeting = 1; meeting < 6; meeting++)
        classes = {classes, $sformatf(", %0d %s", meetings[write][meeting], meeting_names[meeting])};
      $display("SWEEP core reset %ss: %0d points, %0d failed (%s)", kind(write[0]), core_points[write],
               core_failed[write], classes);
    end
    for (int write = 0; write < 2; write++)
      $display("SWEEP APB reset %ss: %0d points, %0d failed (%0d accesses cut)", kind(write[0]),
               apb_points[write], apb_failed[write], apb_cut[write]);
    $display("SWEEP idle resets with an access in the first cycle after: %0d points, %0d failed", idle_points,
             idle_failed);
    if (failed_points == 0)
      $display("BENCH PASS %0d points", points);
    else
      $display("BENCH FAIL %0d of %0d points failed, %0d outcome failures, %0d check failures", failed_points, points,
               outcome_failures, check_failures);
    $finish;
  end

endmodule
