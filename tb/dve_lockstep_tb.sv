// =============================================================================
// dve_lockstep_tb.sv  RTL and gate netlist of dve in lockstep
// =============================================================================

`timescale 1ns/1ps

module dve_lockstep_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int REPORT_LIMIT   = 10;

  // Clock edges fall on whole picoseconds: clk negedges at multiples of
  // 8.696 ns, pclk edges at 3.1 ns + k x 10 ns. The two sets never meet, so
  // the ports are sampled at clk negedges with no pclk edge in flight.
  localparam real CLK_HALF  = 4.348;
  localparam real PCLK_HALF = 10.0;
  localparam real PCLK_LAG  = 3.1;

  // ===========================================================================
  // Ports and designs
  // ===========================================================================

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b1;
  logic        pclk       = 1'b0;
  logic        presetn    = 1'b1;

  logic [31:0] mb_data    = '0;
  logic        mb_valid   = 1'b0;
  logic        mb_last    = 1'b0;
  logic        dif_ready  = 1'b0;

  logic        apb_sel    = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write  = 1'b0;
  logic [11:0] apb_addr   = '0;
  logic [31:0] apb_wdata  = '0;

  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;

  wire         rtl_mb_ready,    gates_mb_ready;
  wire  [31:0] rtl_dif_data,    gates_dif_data;
  wire         rtl_dif_valid,   gates_dif_valid;
  wire         rtl_dif_last,    gates_dif_last;
  wire  [31:0] rtl_apb_rdata,   gates_apb_rdata;
  wire         rtl_apb_ready,   gates_apb_ready;
  wire         rtl_apb_slverr,  gates_apb_slverr;
  wire  [15:0] rtl_scan_out,    gates_scan_out;

  dve rtl (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .mb_data    (mb_data),
    .mb_valid   (mb_valid),
    .mb_last    (mb_last),
    .mb_ready   (rtl_mb_ready),
    .dif_data   (rtl_dif_data),
    .dif_valid  (rtl_dif_valid),
    .dif_last   (rtl_dif_last),
    .dif_ready  (dif_ready),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (rtl_apb_rdata),
    .apb_ready  (rtl_apb_ready),
    .apb_slverr (rtl_apb_slverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (rtl_scan_out)
  );

  dve_netlist gates (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .mb_data    (mb_data),
    .mb_valid   (mb_valid),
    .mb_last    (mb_last),
    .mb_ready   (gates_mb_ready),
    .dif_data   (gates_dif_data),
    .dif_valid  (gates_dif_valid),
    .dif_last   (gates_dif_last),
    .dif_ready  (dif_ready),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (gates_apb_rdata),
    .apb_ready  (gates_apb_ready),
    .apb_slverr (gates_apb_slverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (gates_scan_out)
  );

  // ===========================================================================
  // Clocks and cycle count
  // ===========================================================================

  longint cycle        = 0;
  longint cycle_limit  = 80000;
  int     part         = 0;
  string  phase        = "start";
  bit     failed       = 1'b0;
  bit     pclk_stopped = 1'b0;

  initial forever #CLK_HALF clk = ~clk;

  // pclk stops low while pclk_stopped is set
  initial begin
    #PCLK_LAG;
    forever begin
      #PCLK_HALF;
      if (!pclk_stopped || pclk)
        pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit)
      fail($sformatf("no end after %0d cycles", cycle));
  end

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH ERROR %s (cycle %0d, %s)", reason, cycle, phase);
      $display("LOCKSTEP FAIL");
      $finish;
    end
  endtask

  `include "dve_tb_common.svh"

  // ===========================================================================
  // Lockstep comparison
  // ===========================================================================

  bit     compare_armed    = 1'b0;
  bit     cycle_differs    = 1'b0;
  longint compared_cycles  = 0;
  longint differing_cycles = 0;
  longint port_mismatches  = 0;

  function automatic string hex_digits(input logic [63:0] value, input int width);
    string text;
    text = $sformatf("%h", value);
    return text.substr(16 - (width + 3) / 4, 15);
  endfunction

  // Bits that the RTL leaves unknown are skipped. A netlist X or Z against
  // a known RTL bit counts as a mismatch.
  task automatic compare(input string port, input int width,
                         input logic [63:0] reference, input logic [63:0] netlist);
    logic [63:0] differ;
    if (reference === netlist)
      return;
    differ = '0;
    for (int i = 0; i < width; i++)
      differ[i] = !$isunknown(reference[i]) && netlist[i] !== reference[i];
    if (differ == 0)
      return;
    cycle_differs = 1'b1;
    port_mismatches++;
    if (port_mismatches <= REPORT_LIMIT)
      $display("MISMATCH part %0d cycle %0d %s: rtl %s netlist %s bits %s (%s)", part, cycle, port,
               hex_digits(reference, width), hex_digits(netlist, width),
               hex_digits(differ, width), phase);
  endtask

  // A macro ignores its other pins while A_MEN is low, and its data and
  // mask unless A_WEN is high too, so those pins are compared only then.
  task automatic compare_macro(input string name, input int address_width, input int data_width,
                               input logic rtl_men, input logic rtl_wen, input logic rtl_ren,
                               input logic [63:0] rtl_addr, input logic [63:0] rtl_din,
                               input logic [63:0] rtl_bm,
                               input logic net_men, input logic net_wen, input logic net_ren,
                               input logic [63:0] net_addr, input logic [63:0] net_din,
                               input logic [63:0] net_bm);
    compare({name, " A_MEN"}, 1, rtl_men, net_men);
    if (rtl_men === 1'b1) begin
      compare({name, " A_WEN"}, 1, rtl_wen, net_wen);
      compare({name, " A_REN"}, 1, rtl_ren, net_ren);
      compare({name, " A_ADDR"}, address_width, rtl_addr, net_addr);
      if (rtl_wen === 1'b1) begin
        compare({name, " A_DIN"}, data_width, rtl_din, net_din);
        compare({name, " A_BM"}, data_width, rtl_bm, net_bm);
      end
    end
  endtask

  // The netlist keeps each macro instance path as one escaped name, which
  // must end in a space before the pin.
  `define COMPARE_BUFFER(buffer, netlist_macro, address_width, data_width) \
    compare_macro(`"buffer`", address_width, data_width, \
      rtl.buffer.u_macro.A_MEN, rtl.buffer.u_macro.A_WEN, rtl.buffer.u_macro.A_REN, \
      rtl.buffer.u_macro.A_ADDR, rtl.buffer.u_macro.A_DIN, rtl.buffer.u_macro.A_BM, \
      gates.netlist_macro .A_MEN, gates.netlist_macro .A_WEN, gates.netlist_macro .A_REN, \
      gates.netlist_macro .A_ADDR, gates.netlist_macro .A_DIN, gates.netlist_macro .A_BM);

  always @(negedge clk) begin
    if (compare_armed) begin
      cycle_differs = 1'b0;

      // ports
      compare("mb_ready",   1,  rtl_mb_ready,   gates_mb_ready);
      compare("dif_data",   32, rtl_dif_data,   gates_dif_data);
      compare("dif_valid",  1,  rtl_dif_valid,  gates_dif_valid);
      compare("dif_last",   1,  rtl_dif_last,   gates_dif_last);
      compare("apb_rdata",  32, rtl_apb_rdata,  gates_apb_rdata);
      compare("apb_ready",  1,  rtl_apb_ready,  gates_apb_ready);
      compare("apb_slverr", 1,  rtl_apb_slverr, gates_apb_slverr);

      // SRAM macros
      `COMPARE_BUFFER(u_in_buf0,   \u_in_buf0.u_macro   , 9, 32)
      `COMPARE_BUFFER(u_in_buf1,   \u_in_buf1.u_macro   , 9, 32)
      `COMPARE_BUFFER(u_coef_buf0, \u_coef_buf0.u_macro , 9, 64)
      `COMPARE_BUFFER(u_coef_buf1, \u_coef_buf1.u_macro , 9, 64)
      `COMPARE_BUFFER(u_seg_buf0,  \u_seg_buf0.u_macro  , 8, 32)
      `COMPARE_BUFFER(u_seg_buf1,  \u_seg_buf1.u_macro  , 8, 32)

      compared_cycles++;
      if (cycle_differs)
        differing_cycles++;
      if (port_mismatches >= REPORT_LIMIT)
        finish_run();
    end
  end

  `undef COMPARE_BUFFER

  // ===========================================================================
  // Case files
  // ===========================================================================

  int segments           = 0;
  int expected_overflows = 0;

  task automatic load_case(input string name, input int segments);
    string path;

    phase = {"loading case ", name};
    clear_case();

    path = {case_folder, "/", name};
    $readmemh({path, ".in.hex"}, case_input, 0, segments*SEGMENT_BEATS - 1);
    $readmemh({path, ".out.hex"}, case_output, 0, segments*SEGMENT_WORDS - 1);
    $readmemh({path, ".qno.hex"}, case_qno, 0, segments*2 - 1);

    check_case(path, segments);
    case_name = name;
  endtask

  // ===========================================================================
  // Macroblock input
  // ===========================================================================

  // Acceptance is read from the RTL, which is the reference for the netlist.
  always @(posedge clk)
    if (mb_valid && rtl_mb_ready === 1'b1 && rst_n) begin
      input_position++;
      input_accepted++;
      if (mb_last)
        input_last_cycle.push_back(cycle);
    end

  always @(negedge clk) begin
    logic [32:0] beat;
    if (input_position < input_queue.size()) begin
      beat = input_queue[input_position];
      mb_valid <= 1'b1;
      mb_last  <= beat[32];
      mb_data  <= beat[31:0];
    end else begin
      mb_valid <= 1'b0;
      mb_last  <= 1'b0;
      mb_data  <= '0;
    end
  end

  // ===========================================================================
  // DIF output
  // ===========================================================================

  int          segments_sent   = 0;
  bit          output_held     = 1'b0;
  logic [31:0] random_state    = 32'h1234_5678;

  // The RTL stream is held against the generated results, so that a run
  // that goes astray cannot pass on two designs that agree.
  always @(posedge clk) begin
    if (rst_n && rtl_dif_valid === 1'b1 && dif_ready) begin
      if (output_position >= expect_queue.size())
        fail($sformatf("dif_ beat with no segment expected (data %08h)", rtl_dif_data));
      else if ((rtl_dif_data & expect_mask[output_position]) !== expect_queue[output_position])
        fail($sformatf("%s word %0d: RTL dif_data %08h, expected %08h under mask %08h",
                       expect_label[output_position / SEGMENT_WORDS],
                       output_position % SEGMENT_WORDS, rtl_dif_data,
                       expect_queue[output_position], expect_mask[output_position]));
      output_position++;
      if (output_position % SEGMENT_WORDS == 0)
        segments_sent++;
    end
  end

  // Random stalls keep the output queue and its read pipeline busy. While
  // output_held is set, dif_ready stays low and the whole pipeline fills.
  always @(negedge clk) begin
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    dif_ready <= !output_held && (random_state[7] | random_state[3]);
  end

  task automatic send_segment(input int segment);
    send_beats(segment, 0, SEGMENT_BEATS, 1'b1);
    expect_segment(segment);
    expected_overflows += case_overflow(segment);
    segments++;
  endtask

  // Register rounds fill the wait while the APB side runs.
  task automatic wait_output_done();
    while (output_position < expect_queue.size())
      if (presetn && !pclk_stopped)
        read_every_register();
      else
        @(posedge clk);
  endtask

  // Segments in flight are lost by a core reset, so both queues start again.
  task automatic flush_streams();
    @(negedge clk);
    input_queue.delete();
    input_position = 0;
    expect_queue.delete();
    expect_mask.delete();
    expect_label.delete();
    output_position = 0;
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================

  // The netlist must complete on the same pclk edge as the RTL, because
  // its apb_rdata and apb_slverr are taken there.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error, input bit strict = 1'b1);
    int waits;

    @(negedge pclk);
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= write;
    apb_addr   <= address;
    apb_wdata  <= write_data;
    @(negedge pclk);

    apb_enable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (rtl_apb_ready === 1'b1)
        break;
      if (gates_apb_ready !== 1'b0)
        fail($sformatf("APB access to 0x%03h: netlist apb_ready %b before the RTL's",
                       address, gates_apb_ready));
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB access to 0x%03h never completed", address));
    end
    if (gates_apb_ready !== 1'b1)
      fail($sformatf("APB access to 0x%03h: netlist apb_ready %b when the RTL completes",
                     address, gates_apb_ready));
    read_data      = rtl_apb_rdata;
    error          = rtl_apb_slverr;
    netlist_rdata  = gates_apb_rdata;
    netlist_slverr = gates_apb_slverr;

    @(negedge pclk);
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
    apb_write  <= 1'b0;

    if (strict && waits != 1)
      fail($sformatf("APB %s of 0x%03h took %0d wait states", write ? "write" : "read",
                     address, waits));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("register 0x%03h reads %08h, expected %08h", address, data, expected));
    if (netlist_rdata !== expected)
      fail($sformatf("netlist register 0x%03h reads %08h, expected %08h", address,
                     netlist_rdata, expected));
  endtask

  task automatic commit(input settings_t settings);
    write_staging(settings);
    wait_not_busy();
    write_register(REG_COMMIT, 32'h1);
    wait_not_busy();
  endtask

  // Status transfers take a few pclk cycles after the last event.
  task automatic expect_counts(input int coded, input int dropped, input int overflowed);
    logic [31:0] status;
    repeat (40) @(posedge pclk);
    expect_register(REG_CODED,      coded);
    expect_register(REG_DROPPED,    dropped);
    expect_register(REG_OVERFLOWED, overflowed);
    read_register(REG_STATUS, status);
    if (status[31:1] !== {29'h0, overflowed != 0, dropped != 0})
      fail($sformatf("STATUS reads %08h after %0d dropped and %0d overflowed segments",
                     status, dropped, overflowed));
    if (netlist_rdata[31:1] !== {29'h0, overflowed != 0, dropped != 0})
      fail($sformatf("netlist STATUS reads %08h after %0d dropped and %0d overflowed segments",
                     netlist_rdata, dropped, overflowed));
  endtask

  // Every register in turn, then two offsets that complete with an error.
  // ID goes between the others, so that its upper bits rise and fall.
  logic [11:0] register_order [0:11] = '{REG_ID, REG_CONTROL, REG_CLASS_1, REG_ID,
                                         REG_CLASS_2, REG_CLASS_3, REG_MOTION, REG_COMMIT,
                                         REG_STATUS, REG_CODED, REG_DROPPED, REG_OVERFLOWED};
  int          register_reads = 0;

  task automatic read_every_register();
    logic [31:0] data;
    for (int i = 0; i < 12; i++)
      read_register(register_order[i], data);
    read_register(REG_PARAMETERS, data);
    read_register(REG_ID, data);
    read_register_expect(12'h030, data, 1'b1);
    write_register_expect(REG_ID, 32'hFFFF_FFFF, 1'b1);
    register_reads++;
  endtask

  // Staging patterns written and read back, then the defaults restored, so
  // that the committed settings never change.
  task automatic exercise_staging();
    write_register(REG_CLASS_1, 32'h0000_A5A5);
    write_register(REG_CLASS_2, 32'hFFFF_5A5A);
    write_register(REG_MOTION,  32'h0000_FFFF);
    expect_register(REG_CLASS_1, 32'h0000_A5A5);
    expect_register(REG_CLASS_2, 32'h0000_5A5A);
    expect_register(REG_MOTION,  32'h0000_FFFF);
    write_register(REG_CLASS_1, 32'd256);
    write_register(REG_CLASS_2, 32'd1024);
    write_register(REG_MOTION,  32'd256);
    wait_not_busy();
    write_register(REG_COMMIT, 32'h1);
    wait_not_busy();
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic power_on();
    phase = "power-on reset";
    @(negedge clk);
    rst_n   <= 1'b0;
    presetn <= 1'b0;
    repeat (3) @(negedge clk);
    compare_armed = 1'b1;
    repeat (10) @(negedge clk);

    @(negedge pclk);
    presetn <= 1'b1;
    repeat (3) @(negedge pclk);

    @(negedge clk);
    rst_n <= 1'b1;
    phase = "running";
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n <= 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // ===========================================================================
  // Runs of the main testbench
  // ===========================================================================

  // Each run below follows the run of the same name in the main testbench,
  // with the same settings committed before each case. Events are polled at
  // clk negedges, because Icarus cannot wait on a queue from an automatic task.

  task automatic run_flat_first();
    load_case("flat", 1);
    send_flat_first();

    phase = "caption commit";
    commit(CAPTION);
    expect_staging(CAPTION);
    load_case("caption", 1);
    phase = "caption segment";
    send_segment(0);
    wait_output_done();
    expect_counts(4, 0, 0);
  endtask

  // Busy segments between segments that framing drops, then single-beat
  // segments while drops cannot be reported.
  task automatic run_framing(input int coded_before);
    logic [31:0] status;
    int          taken;

    send_framing_errors();
    wait_output_done();
    expect_counts(coded_before + 4, 5, 0);

    phase = "clearing FRAMING";
    write_register(REG_STATUS, STATUS_OVERFLOW);
    read_register(REG_STATUS, status);
    if (status !== STATUS_FRAMING)
      fail($sformatf("STATUS reads %08h after writing 1 to OVERFLOW alone", status));
    if (netlist_rdata !== STATUS_FRAMING)
      fail($sformatf("netlist STATUS reads %08h after writing 1 to OVERFLOW alone",
                     netlist_rdata));
    write_register(REG_STATUS, STATUS_FRAMING);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_DROPPED, 32'd5);

    // With the APB side in reset no drop is reported, so mb_ready must fall
    // before the core's count of unreported drops overflows.
    phase = "drops while the APB side is in reset";
    @(negedge pclk);
    presetn = 1'b0;
    taken = input_position;
    for (int beat = 0; beat < DROP_BURST; beat++)
      send_beats(0, beat, 1, 1'b1);
    repeat (200) @(posedge clk);
    taken = input_position - taken;
    if (taken == DROP_BURST || taken < 15)
      fail($sformatf("%0d of %0d single-beat segments taken while drops could not be reported",
                     taken, DROP_BURST));
    @(negedge pclk);
    presetn = 1'b1;
    send_segment(4);
    wait_output_done();
    expect_counts(1, DROP_BURST, 0);
  endtask

  // Segment 1 of commit_wait waits in an input buffer while segment 0 is
  // transformed and takes the low thresholds committed meanwhile. Segment 2
  // waits while segment 1 is in the transform and returns to the defaults.
  task automatic run_commits();
    int first;

    check_register_map();
    commit_back_to_back();

    phase = "commit of the defaults";
    commit(DEFAULTS);
    load_case("commit_wait", 3);
    write_staging(LOW_THRESHOLDS);
    first = input_last_cycle.size();
    for (int segment = 0; segment < 3; segment++)
      send_segment(segment);

    phase = "commit while segment 1 waits";
    while (input_last_cycle.size() < first + 2)
      @(negedge clk);
    write_register(REG_COMMIT, 32'h1);
    wait_not_busy();
    if (cycle >= input_last_cycle[first] + TRANSFORM_CYCLES)
      fail("commit still open when segment 1 could enter the transform");

    phase = "commit while segment 2 waits";
    write_staging(DEFAULTS);
    while (input_last_cycle.size() < first + 3)
      @(negedge clk);
    repeat (COMMIT_DELAY) @(posedge clk);
    write_register(REG_COMMIT, 32'h1);
    wait_not_busy();
    if (cycle >= input_last_cycle[first] + 2*TRANSFORM_CYCLES)
      fail("commit still open when segment 2 could enter the transform");

    phase = "segments around the commits";
    wait_output_done();
    expect_counts(4, 0, 0);
    run_framing(4);
  endtask

  task automatic run_core_reset();
    phase = "thresholds commit";
    commit(THRESHOLDS);
    load_case("thresholds", 1);

    // Reset at input beat 200 of the second segment, while the first one
    // is in the packer.
    phase = "core reset at input beat 200";
    send_segment(0);
    while (input_last_cycle.size() < 1)
      @(negedge clk);
    while (cycle < input_last_cycle[0] + PACK_DELAY)
      @(posedge clk);
    send_segment(0);
    while (input_accepted < SEGMENT_BEATS + 200)
      @(negedge clk);
    rst_n <= 1'b0;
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
    while (output_position < SEGMENT_WORDS + 7)
      @(negedge clk);
    rst_n <= 1'b0;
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

    phase = "thresholds commit";
    commit(THRESHOLDS);
    write_staging(SCRAMBLED);
    load_case("thresholds", 1);

    phase = "APB reset in mid-traffic";
    send_segment(0);
    send_segment(0);
    while (input_accepted < SEGMENT_BEATS + 300)
      @(negedge clk);
    offer_access_in_apb_reset();

    // access in the first cycle after the reset ends
    apb_transfer(1'b0, REG_CLASS_1, '0, data, error, 1'b0);
    if (error || data !== 32'd256)
      fail($sformatf("first read after APB reset: %08h, apb_slverr %0d", data, error));
    if (netlist_slverr !== 1'b0 || netlist_rdata !== 32'd256)
      fail($sformatf("first read after APB reset: netlist %08h, apb_slverr %b",
                     netlist_rdata, netlist_slverr));
    finish_apb_reset();
  endtask

  // The 2-4-8 segment is queued without send_segment and counted here.
  task automatic run_modes();
    send_dct_modes();
    send_scan_248();
    segments++;
    expect_counts(5, 0, 0);
  endtask

  task automatic run_noise();
    load_case("noise", 1);
    phase = "noise segment";
    send_segment(0);
    wait_output_done();
    expect_counts(1, 0, 1);

    phase = "clearing OVERFLOW";
    write_register(REG_STATUS, STATUS_OVERFLOW);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_OVERFLOWED, 32'd1);

    load_case("store", 1);
    phase = "store segment";
    send_segment(0);
    wait_output_done();
    expect_counts(2, 0, 2);
    send_held_overflows();
  endtask

  task automatic run_status_saturation();
    cycle_limit = 200000;
    while (rtl_mb_ready !== 1'b1)
      @(negedge clk);
    send_status_saturation();
  endtask

  // ===========================================================================
  // Parts
  // ===========================================================================

  // Part 0 takes busy segments, with spill across macroblocks, a noise
  // segment past the overflow store and budget case 0, behind a held output.
  // Parts 1 to 5 take three budget cases each. The counts of a budget case
  // meet the budget at the lane of its QNO. Parts 6 to 12 take the other
  // runs of the main testbench.
  localparam int PARTS = 13;

  bit stimulus_done = 1'b0;

  task automatic queue_budget(input int qno);
    load_case($sformatf("budget_%02d", qno), 2);
    send_segment(0);
    send_segment(1);
  endtask

  task automatic queue_cases();
    if (part == 0) begin
      load_case("busy", 8);
      for (int segment = 0; segment < 4; segment++)
        send_segment(segment);
      load_case("noise", 1);
      send_segment(0);
      queue_budget(0);
    end else begin
      for (int qno = 3 * part - 2; qno <= 3 * part; qno++)
        queue_budget(qno);
    end
  endtask

  // In part 0 dif_ready is held low for a while from the first dif_valid,
  // as in the stall run, so that the core must stop taking input.
  task automatic hold_output();
    longint start;
    while (rtl_dif_valid !== 1'b1)
      @(negedge clk);
    output_held = 1'b1;
    start = cycle;
    while (cycle < start + STALL_CYCLES)
      @(negedge clk);
    if (input_last_cycle.size() < 3)
      fail($sformatf("only %0d segments taken while the output was held", input_last_cycle.size()));
    output_held = 1'b0;
  endtask

  task automatic run_budget_part();
    phase = "registers after reset";
    read_every_register();

    queue_cases();
    phase = "segments";
    fork
      begin
        while (output_position < expect_queue.size())
          @(posedge clk);
        phase = "registers after the segments";
      end
      begin
        exercise_staging();
        while (output_position < expect_queue.size())
          read_every_register();
      end
      if (part == 0)
        hold_output();
    join

    // Status transfers take a few pclk cycles after the last event.
    repeat (40) @(posedge pclk);
    expect_register(REG_CODED, segments);
    expect_register(REG_DROPPED, 0);
    expect_register(REG_OVERFLOWED, expected_overflows);
  endtask

  task automatic finish_run();
    $display("part %0d: %0d segments, %0d register rounds, %0d cycles compared, %0d with a mismatch",
             part, segments, register_reads, compared_cycles, differing_cycles);
    if (differing_cycles == 0 && compared_cycles > 0 && stimulus_done) begin
      $display("LOCKSTEP PASS");
    end else begin
      if (stimulus_done)
        $display("part %0d: %0d port mismatches", part, port_mismatches);
      else
        $display("part %0d: %0d port mismatches, stopped before the end of the stimulus",
                 part, port_mismatches);
      $display("LOCKSTEP FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("part=%d", part));
    if (part < 0 || part >= PARTS)
      fail($sformatf("no part %0d", part));
    netlist_checked = 1'b1;
    power_on();

    case (part)
      6:       run_flat_first();
      7:       run_modes();
      8:       run_commits();
      9:       run_core_reset();
      10:      run_apb_reset();
      11:      run_noise();
      12:      run_status_saturation();
      default: run_budget_part();
    endcase

    phase = "registers at the end";
    for (int round = 0; round < 3; round++)
      read_every_register();
    repeat (20) @(negedge clk);

    stimulus_done = 1'b1;
    finish_run();
  end

endmodule
