// =============================================================================
// dve_tb.sv  Self-checking top-level testbench of the encoder
// =============================================================================

module dve_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int BUDGET_QNOS    = 16;

  // The configuration handshake after a core reset crosses both clock domains
  // twice, so the core cannot have its settings within this many cycles.
  localparam int CONFIG_CYCLES  = 8;

  localparam int SEGMENT_LIMIT  = 7100;
  localparam int LATENCY_LIMIT  = 9000;
  localparam int PASS_CYCLES    = 1920;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b1;
  logic        pclk       = 1'b0;
  logic        presetn    = 1'b1;

  logic [31:0] mb_data    = '0;
  logic        mb_valid   = 1'b0;
  logic        mb_last    = 1'b0;
  wire         mb_ready;

  wire  [31:0] dif_data;
  wire         dif_valid;
  wire         dif_last;
  logic        dif_ready  = 1'b0;

  logic        apb_sel    = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write  = 1'b0;
  logic [11:0] apb_addr   = '0;
  logic [31:0] apb_wdata  = '0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
  wire  [15:0] scan_out;

  dve dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .mb_data    (mb_data),
    .mb_valid   (mb_valid),
    .mb_last    (mb_last),
    .mb_ready   (mb_ready),
    .dif_data   (dif_data),
    .dif_valid  (dif_valid),
    .dif_last   (dif_last),
    .dif_ready  (dif_ready),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Clocks, cycle count and watchdog
  // ===========================================================================

  real     clk_period_ns  = 8.695;
  longint  cycle          = 0;
  longint  watchdog_limit = 1000000;
  string   phase          = "start";
  bit      failed         = 1'b0;
  bit      monitors_armed = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // pclk is offset so that its edges drift against clk, and it stops low
  // while pclk_stopped is set
  bit      pclk_stopped   = 1'b0;

  initial begin
    #3.1;
    forever begin
      #10.0;
      if (!pclk_stopped || pclk)
        pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog after %0d cycles", cycle));
  end

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %s)", reason, cycle, phase);
      $finish;
    end
  endtask

  `include "dve_tb_common.svh"

  // ===========================================================================
  // Case files
  // ===========================================================================

  // Bit 120 marks a side line that no file line filled.
  logic [120:0] case_side     [0:MAX_SEGMENTS-1];
  int           case_segments = 0;

  function automatic logic [11:0] payload_field(input int segment, input int macroblock,
                                                 input int first, input int width);
    logic [11:0] value;
    int          bit_index;
    value = '0;
    for (int i = 0; i < width; i++) begin
      bit_index = first + i;
      value = {value[10:0],
               case_output[segment*SEGMENT_WORDS + macroblock*PAYLOAD_WORDS + bit_index/32]
                          [31 - bit_index%32]};
    end
    return value;
  endfunction

  function automatic int area_start(input int block);
    return (block < 4) ? 8 + 112*block : 456 + 80*(block - 4);
  endfunction

  function automatic string payload_region(input int bit_index);
    int offset;
    if (bit_index < 4)
      return "STA";
    if (bit_index < 8)
      return "QNO";
    if (bit_index >= 616)
      return "pad";
    for (int block = 5; block >= 0; block--) begin
      if (bit_index >= area_start(block)) begin
        offset = bit_index - area_start(block);
        if (offset < 9)
          return $sformatf("block %0d DC", block);
        if (offset < 10)
          return $sformatf("block %0d DCT mode", block);
        if (offset < 12)
          return $sformatf("block %0d class", block);
        return $sformatf("block %0d AC space bit %0d", block, offset - 12);
      end
    end
    return "?";
  endfunction

  function automatic int case_qno_digit(input int segment, input int macroblock);
    return int'(case_qno[2*segment][19 - 4*macroblock -: 4]);
  endfunction

  function automatic int case_side_digit(input int segment, input int block);
    return int'(case_side[segment][119 - 4*block -: 4]);
  endfunction

  task automatic load_case(input string name, input int segments);
    string path;
    int    side_digit;
    int    header;

    phase = {"loading case ", name};
    clear_case();
    for (int i = 0; i < MAX_SEGMENTS; i++)
      case_side[i] = {1'b1, 120'h0};

    path = {case_folder, "/", name};
    $readmemh({path, ".in.hex"}, case_input);
    $readmemh({path, ".out.hex"}, case_output);
    $readmemh({path, ".qno.hex"}, case_qno);
    $readmemh({path, ".side.hex"}, case_side);

    check_case(path, segments);
    for (int i = 0; i < MAX_SEGMENTS; i++)
      if (case_side[i][120] != (i >= segments))
        fail($sformatf("%s.side.hex is missing or does not hold %0d segments", path, segments));

    // payload headers agree with the QNO and side files
    for (int segment = 0; segment < segments; segment++) begin
      if (case_overflow(segment) > 1)
        fail($sformatf("%s.qno.hex segment %0d: overflow digit above 1", path, segment));
      for (int macroblock = 0; macroblock < 5; macroblock++) begin
        if (payload_field(segment, macroblock, 0, 4) != 0)
          fail($sformatf("%s.out.hex segment %0d payload %0d: STA not 0", path, segment, macroblock));
        if (payload_field(segment, macroblock, 4, 4) != case_qno_digit(segment, macroblock))
          fail($sformatf("%s: segment %0d payload %0d QNO differs from the QNO file",
                         path, segment, macroblock));
        if (case_output[segment*SEGMENT_WORDS + macroblock*PAYLOAD_WORDS + 19][23:0] != 0)
          fail($sformatf("%s.out.hex segment %0d payload %0d: pad not 0", path, segment, macroblock));
        for (int block = 0; block < 6; block++) begin
          header = int'(payload_field(segment, macroblock, area_start(block) + 9, 3));
          side_digit = case_side_digit(segment, 6*macroblock + block);
          if (side_digit[1] || header != ((side_digit[0] << 2) | (side_digit >> 2)))
            fail($sformatf("%s: segment %0d block %0d header differs from the side file",
                           path, segment, 6*macroblock + block));
        end
      end
    end

    case_name = name;
    case_segments = segments;
  endtask

  // ===========================================================================
  // Macroblock input
  // ===========================================================================

  bit          input_in_segment  = 1'b0;
  longint      release_cycle     = 0;

  always @(posedge clk) begin
    if (monitors_armed) begin
      if (!rst_n && mb_ready)
        fail("mb_ready high during core reset");
      if (rst_n && mb_ready && cycle < release_cycle + CONFIG_CYCLES)
        fail($sformatf("mb_ready high %0d cycles after core reset, before any configuration",
                       cycle - release_cycle));
      if (rst_n && input_in_segment && !mb_ready)
        fail($sformatf("mb_ready low within a segment after %0d beats", input_accepted));
    end

    if (mb_valid && mb_ready && rst_n) begin
      input_position++;
      input_accepted++;
      input_in_segment = !mb_last;
      if (mb_last)
        input_last_cycle.push_back(cycle);
    end

    if (input_position < input_queue.size()) begin
      mb_valid <= 1'b1;
      mb_last  <= input_queue[input_position][32];
      mb_data  <= input_queue[input_position][31:0];
    end else begin
      mb_valid <= 1'b0;
      mb_last  <= 1'b0;
      mb_data  <= '0;
    end
  end

  // ===========================================================================
  // DIF output
  // ===========================================================================

  int          output_qno        = 0;
  bit          output_hold       = 1'b0;
  logic [32:0] output_held       = '0;
  longint      segments_sent     = 0;
  longint      segment_first_cycle [$];
  longint      segment_end_cycle   [$];

  // dif_ready pattern: 0 high, 1 low, 2 random
  int          ready_mode        = 0;
  logic [31:0] random_state      = 32'h1234_5678;

  function automatic int first_difference(input logic [31:0] expected, input logic [31:0] actual);
    for (int i = 31; i >= 0; i--)
      if (expected[i] != actual[i])
        return 31 - i;
    return 0;
  endfunction

  always @(posedge clk) begin
    int segment;
    int beat;
    int bit_index;

    if (monitors_armed && !rst_n) begin
      if (dif_valid)
        fail("dif_valid high during core reset");
      output_hold = 1'b0;
    end else if (monitors_armed) begin
      if (output_hold && (!dif_valid || {dif_last, dif_data} != output_held))
        fail("dif_data or dif_last changed, or dif_valid fell, while dif_ready was low");

      if (dif_valid && dif_ready && output_position >= expect_queue.size())
        fail($sformatf("dif_ beat with no segment expected (data %08h)", dif_data));

      if (dif_valid && dif_ready && output_position < expect_queue.size()) begin
        segment = output_position / SEGMENT_WORDS;
        beat    = output_position % PAYLOAD_WORDS;
        if (beat == 0)
          output_qno = int'(dif_data[27:24]);
        if (dif_last != (beat == PAYLOAD_WORDS - 1))
          fail($sformatf("%s payload %0d: dif_last %0d on beat %0d", expect_label[segment],
                         (output_position / PAYLOAD_WORDS) % 5, dif_last, beat + 1));
        if ((dif_data & expect_mask[output_position]) != expect_queue[output_position]) begin
          bit_index = 32*beat + first_difference(expect_queue[output_position],
                                                 dif_data & expect_mask[output_position]);
          fail($sformatf("%s payload %0d beat %0d: dif_data %08h, expected %08h (bit %0d, %s; QNO %0d, expected %0d)",
                         expect_label[segment], (output_position / PAYLOAD_WORDS) % 5, beat + 1,
                         dif_data, expect_queue[output_position], bit_index, payload_region(bit_index),
                         output_qno, expect_queue[output_position - beat][27:24]));
        end
        if (output_position % SEGMENT_WORDS == 0)
          segment_first_cycle.push_back(cycle);
        output_position++;
        if (output_position % SEGMENT_WORDS == 0) begin
          segment_end_cycle.push_back(cycle);
          segments_sent++;
        end
      end

      output_hold = dif_valid && !dif_ready;
      output_held = {dif_last, dif_data};
    end

    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    case (ready_mode)
      0:       dif_ready <= 1'b1;
      1:       dif_ready <= 1'b0;
      default: dif_ready <= random_state[7];
    endcase
  end

  task automatic send_segment(input int segment);
    if (segment >= case_segments)
      fail($sformatf("case %s has no segment %0d", case_name, segment));
    send_beats(segment, 0, SEGMENT_BEATS, 1'b1);
    expect_segment(segment);
  endtask

  task automatic wait_output_done();
    while (output_position < expect_queue.size())
      @(posedge clk);
  endtask

  // Segments in flight are lost by a core reset, so both queues start again.
  task automatic flush_streams();
    @(negedge clk);
    input_queue.delete();
    input_position   = 0;
    input_in_segment = 1'b0;
    expect_queue.delete();
    expect_mask.delete();
    expect_label.delete();
    output_position  = 0;
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================

  always @(posedge pclk)
    if (monitors_armed && !presetn && apb_ready)
      fail("apb_ready high during APB reset");

  // Inputs change only on the falling edge of pclk, because Verilator may
  // show a value driven by a resumed task to the design on the same rising edge.
  realtime apb_idle_time = -1.0;

  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error, input bit strict = 1'b1);
    int waits;

    // setup phase, at once when the previous transfer has just ended
    if ($realtime != apb_idle_time)
      @(negedge pclk);
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= write;
    apb_addr   <= address;
    apb_wdata  <= write_data;
    @(negedge pclk);

    // access phase
    apb_enable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_ready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
    end
    read_data = apb_rdata;
    error     = apb_slverr;

    @(negedge pclk);
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
    apb_write  <= 1'b0;
    apb_idle_time = $realtime;

    if (strict && waits != 1)
      fail($sformatf("APB %s of 0x%03h took %0d wait states", write ? "write" : "read", address, waits));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("register 0x%03h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic commit(input settings_t settings);
    phase = "commit";
    write_staging(settings);
    wait_not_busy();
    write_register(REG_COMMIT, 32'h1);
    wait_not_busy();
  endtask

  // Status transfers take a few pclk cycles after the last event.
  task automatic expect_counts(input int coded, input int dropped, input int overflowed);
    logic [31:0] status;
    phase = "status check";
    repeat (40) @(posedge pclk);
    expect_register(REG_CODED,      coded);
    expect_register(REG_DROPPED,    dropped);
    expect_register(REG_OVERFLOWED, overflowed);
    read_register(REG_STATUS, status);
    if (status[2:1] != {overflowed != 0, dropped != 0})
      fail($sformatf("STATUS reads %08h after %0d dropped and %0d overflowed segments",
                     status, dropped, overflowed));
    if (status[31:3] != 0)
      fail($sformatf("STATUS reads %08h", status));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic power_on();
    phase = "power-on reset";
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    monitors_armed = 1'b1;
    repeat (10) @(posedge clk);

    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);

    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    phase = "running";
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  int lanes  = 0;
  int passes = 0;

  task automatic read_parameters();
    logic [31:0] parameters;
    read_register(REG_PARAMETERS, parameters);
    lanes  = int'(parameters[4:0]);
    passes = int'(parameters[9:5]);
    if (lanes == 0 || passes != (16 + lanes - 1) / lanes || parameters[31:10] != 0)
      fail($sformatf("PARAMETERS reads %08h", parameters));
  endtask

  task automatic run_workload();
    real spacing;
    int  latency;
    int  limit;

    watchdog_limit = 110000;
    power_on();
    read_parameters();
    load_case("busy", 8);
    phase = "eight busy segments";
    for (int segment = 0; segment < 8; segment++)
      send_segment(segment);
    wait_output_done();

    latency = int'(segment_first_cycle[0] - input_last_cycle[0]);
    spacing = real'(segment_end_cycle[7] - segment_end_cycle[0]) / 7.0;
    $display("FIGURE segment_cycles %0d", $rtoi(spacing + 0.5));
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE trial_passes %0d", passes);
    limit = LATENCY_LIMIT + PASS_CYCLES * ((passes > 2) ? passes - 2 : 0);
    if ($rtoi(spacing + 0.5) > SEGMENT_LIMIT)
      fail($sformatf("one segment per %0d cycles, limit %0d", $rtoi(spacing + 0.5), SEGMENT_LIMIT));
    if (latency > limit)
      fail($sformatf("latency %0d cycles, limit %0d", latency, limit));

    expect_counts(8, 0, 0);
  endtask

  task automatic run_stall();
    longint start;

    watchdog_limit = 150000;
    power_on();
    load_case("busy", 8);
    ready_mode = 1;
    phase = "dif_ready held low";
    for (int segment = 0; segment < 8; segment++)
      send_segment(segment);
    wait (dif_valid === 1'b1);
    start = cycle;
    while (cycle < start + STALL_CYCLES)
      @(posedge clk);
    if (input_last_cycle.size() < 3)
      fail($sformatf("only %0d segments taken while the output was held", input_last_cycle.size()));

    phase = "random dif_ready";
    ready_mode = 2;
    wait_output_done();
    expect_counts(8, 0, 0);
  endtask

  task automatic run_flat_first();
    watchdog_limit = 60000;
    power_on();
    load_case("flat", 1);
    for (int macroblock = 0; macroblock < 5; macroblock++)
      if (case_qno_digit(0, macroblock) != 15)
        fail("flat case is not coded at QNO 15");
    send_flat_first();
  endtask

  task automatic run_caption();
    bit forced;

    watchdog_limit = 30000;
    power_on();
    load_case("caption", 1);
    forced = 1'b0;
    for (int block = 0; block < 30; block++)
      if (case_side_digit(0, block) >> 2 == 3)
        forced = 1'b1;
    if (!forced)
      fail("caption case has no block of class 3");
    commit(CAPTION);
    expect_staging(CAPTION);
    phase = "caption segment";
    send_segment(0);
    wait_output_done();
    expect_counts(1, 0, 0);
  endtask

  task automatic run_noise();
    watchdog_limit = 90000;
    power_on();
    load_case("noise", 1);
    if (case_overflow(0) != 1)
      fail("noise case does not overflow");
    phase = "noise segment";
    send_segment(0);
    wait_output_done();
    expect_counts(1, 0, 1);

    phase = "clearing OVERFLOW";
    write_register(REG_STATUS, STATUS_OVERFLOW);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_OVERFLOWED, 32'd1);

    load_case("store", 1);
    if (case_overflow(0) != 1)
      fail("store case does not overflow");
    phase = "store segment";
    send_segment(0);
    wait_output_done();
    expect_counts(2, 0, 2);
    send_held_overflows();
  endtask

  // Two segments a QNO, with counts at that QNO on the budget and one bit
  // above it.
  task automatic run_budget();
    int overflowed;

    watchdog_limit = 200000;
    power_on();
    overflowed = 0;
    for (int qno = 0; qno < BUDGET_QNOS; qno++) begin
      load_case($sformatf("budget_%02d", qno), 2);
      for (int macroblock = 0; macroblock < 5; macroblock++)
        if (case_qno_digit(0, macroblock) < qno || case_qno_digit(1, macroblock) > qno)
          fail($sformatf("budget_%02d is not coded on both sides of QNO %0d", qno, qno));
      phase = $sformatf("segments on the budget at QNO %0d", qno);
      send_segment(0);
      send_segment(1);
      overflowed += case_overflow(0) + case_overflow(1);
    end
    wait_output_done();
    expect_counts(2 * BUDGET_QNOS, 0, overflowed);
  endtask

  task automatic run_modes();
    watchdog_limit = 110000;
    power_on();
    send_dct_modes();
    send_scan_248();
    expect_counts(5, 0, 0);
  endtask

  task automatic run_framing();
    logic [31:0] status;
    int          taken;

    watchdog_limit = 90000;
    power_on();
    send_framing_errors();
    wait_output_done();
    expect_counts(4, 5, 0);

    phase = "clearing FRAMING";
    write_register(REG_STATUS, STATUS_OVERFLOW);
    read_register(REG_STATUS, status);
    if (status != STATUS_FRAMING)
      fail($sformatf("STATUS reads %08h after writing 1 to OVERFLOW alone", status));
    write_register(REG_STATUS, STATUS_FRAMING);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_DROPPED, 32'd5);

    // With the APB side in reset no drop is reported, so mb_ready must fall
    // before the core's four-bit count of unreported drops overflows.
    phase = "drops while the APB side is in reset";
    @(negedge pclk);
    presetn = 1'b0;
    taken = input_position;
    for (int beat = 0; beat < DROP_BURST; beat++)
      send_beats(0, beat, 1, 1'b1);
    repeat (200) @(posedge clk);
    taken = input_position - taken;
    $display("%0d single-beat segments taken with the APB side in reset", taken);
    if (taken == DROP_BURST || taken < 15)
      fail($sformatf("%0d of %0d single-beat segments taken while drops could not be reported",
                     taken, DROP_BURST));
    @(negedge pclk);
    presetn = 1'b1;
    send_segment(4);
    wait_output_done();
    expect_counts(1, DROP_BURST, 0);
  endtask

  task automatic run_core_reset();
    watchdog_limit = 130000;
    power_on();
    commit(THRESHOLDS);
    load_case("thresholds", 1);

    // Reset at input beat 200 of the second segment. The first one is then
    // in the packer at the stage times of the specification.
    phase = "core reset at input beat 200";
    send_segment(0);
    wait (input_last_cycle.size() == 1);
    while (cycle < input_last_cycle[0] + PACK_DELAY)
      @(posedge clk);
    send_segment(0);
    wait (input_accepted == SEGMENT_BEATS + 200);
    assert_core_reset();
    repeat (12) @(posedge clk);
    flush_streams();
    expect_staging(THRESHOLDS);
    send_segment(0);
    release_core_reset();
    phase = "first segment after core reset";
    wait_output_done();
    expect_counts(segments_sent, 0, 0);

    // reset at output beat 7, one segment behind it
    phase = "core reset at output beat 7";
    send_segment(0);
    send_segment(0);
    wait (output_position == SEGMENT_WORDS + 7);
    assert_core_reset();
    repeat (12) @(posedge clk);
    flush_streams();
    release_core_reset();
    expect_staging(THRESHOLDS);
    expect_register(REG_CODED, segments_sent);
    phase = "segment after reset at output beat 7";
    send_segment(0);
    wait_output_done();
    expect_counts(segments_sent, 0, 0);

    commit_during_core_reset();
    expect_counts(segments_sent, 0, 0);
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    bit          error;

    watchdog_limit = 110000;
    power_on();
    commit(THRESHOLDS);
    write_staging(SCRAMBLED);
    load_case("thresholds", 1);

    // APB reset during the input of the second segment
    phase = "APB reset in mid-traffic";
    send_segment(0);
    send_segment(0);
    wait (input_accepted == SEGMENT_BEATS + 300);
    offer_access_in_apb_reset();

    // access in the first cycle after the reset ends
    apb_transfer(1'b0, REG_CLASS_1, '0, data, error, 1'b0);
    if (error || data != DEFAULTS.class_1)
      fail($sformatf("first read after APB reset: %08h, apb_slverr %0d", data, error));
    finish_apb_reset();
  endtask

  task automatic run_commits();
    int first;

    watchdog_limit = 45000;
    power_on();
    check_register_map();

    commit_back_to_back();

    // Segment 1 of commit_wait waits in an input buffer while segment 0 is
    // transformed, and takes the thresholds committed meanwhile. Segment 1
    // is in the transform at the second commit, so it keeps them and
    // segment 2 returns to the defaults.
    commit(DEFAULTS);
    load_case("commit_wait", 3);
    write_staging(LOW_THRESHOLDS);
    first = input_last_cycle.size();
    for (int segment = 0; segment < 3; segment++)
      send_segment(segment);

    phase = "commit while segment 1 waits";
    wait (input_last_cycle.size() == first + 2);
    write_register(REG_COMMIT, 32'h1);
    wait_not_busy();
    if (cycle >= input_last_cycle[first] + TRANSFORM_CYCLES)
      fail("commit still open when segment 1 could enter the transform");

    phase = "commit while segment 2 waits";
    write_staging(DEFAULTS);
    wait (input_last_cycle.size() == first + 3);
    repeat (COMMIT_DELAY) @(posedge clk);
    write_register(REG_COMMIT, 32'h1);
    wait_not_busy();
    if (cycle >= input_last_cycle[first] + 2*TRANSFORM_CYCLES)
      fail("commit still open when segment 2 could enter the transform");

    phase = "segments around the commits";
    wait_output_done();
    expect_counts(4, 0, 0);
  endtask

  task automatic run_status_saturation();
    watchdog_limit = 200000;
    power_on();
    wait (mb_ready === 1'b1);
    send_status_saturation();
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    string test_name;
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    $display("run %s, clk period %0.3f ns", test_name, clk_period_ns);
    case (test_name)
      "workload":          run_workload();
      "stall":             run_stall();
      "flat_first":        run_flat_first();
      "caption":           run_caption();
      "noise":             run_noise();
      "modes":             run_modes();
      "framing":           run_framing();
      "core_reset":        run_core_reset();
      "apb_reset":         run_apb_reset();
      "commits":           run_commits();
      "budget":            run_budget();
      "status_saturation": run_status_saturation();
      default:             fail({"unknown test ", test_name});
    endcase
    if (!failed) begin
      $display("run %s: %0d segments out, %0d cycles", test_name, segments_sent, cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
