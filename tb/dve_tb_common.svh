// =============================================================================
// dve_tb_common.svh  Register map, case files and steps of the benches
// =============================================================================

// Included inside a bench module after its fail task and its pclk_stopped
// flag, which holds pclk low while set. The bench gives the tasks whose
// timing or checks differ between the benches: load_case, apb_transfer,
// expect_register, commit, expect_counts and the stream and reset tasks.

// =============================================================================
// Constants
// =============================================================================

localparam int SEGMENT_BEATS  = 480;
localparam int SEGMENT_WORDS  = 100;
localparam int PAYLOAD_WORDS  = 20;
localparam int MAX_SEGMENTS   = 8;
localparam int APB_WAIT_LIMIT = 64;
localparam int BUSY_POLLS     = 200;
localparam int DROP_BURST     = 24;
localparam int STALL_CYCLES   = 16000;
localparam int PACK_DELAY     = 6500;
localparam int HELD_OVERFLOWS = 7;

// A transform reads one sample a cycle, so it holds a segment at least
// TRANSFORM_CYCLES. A commit made COMMIT_DELAY cycles after the last beat
// of the segment behind finds the one ahead already in the transform.
localparam int TRANSFORM_CYCLES = 1920;
localparam int COMMIT_DELAY     = 300;

// Seventeen events behind one open status transfer overfill a four-bit
// accumulator by two.
localparam int SATURATION_SEGMENTS = 17;

// Payload beats 1 and 2 of the scan_248 segment. The difference
// coefficient (4, 0) is at position 1 of the 2-4-8 scan of IEC 61834-2,
// so each block codes (0, 64) by the 16-bit escape and ends at once.
localparam logic [31:0] SCAN_248_BEAT_1 = 32'h0F00_4FE8;
localparam logic [31:0] SCAN_248_BEAT_2 = 32'h0600_0000;

localparam logic [11:0] REG_ID         = 12'h000;
localparam logic [11:0] REG_CONTROL    = 12'h004;
localparam logic [11:0] REG_CLASS_1    = 12'h008;
localparam logic [11:0] REG_CLASS_2    = 12'h00C;
localparam logic [11:0] REG_CLASS_3    = 12'h010;
localparam logic [11:0] REG_MOTION     = 12'h014;
localparam logic [11:0] REG_COMMIT     = 12'h018;
localparam logic [11:0] REG_STATUS     = 12'h01C;
localparam logic [11:0] REG_CODED      = 12'h020;
localparam logic [11:0] REG_DROPPED    = 12'h024;
localparam logic [11:0] REG_OVERFLOWED = 12'h028;
localparam logic [11:0] REG_PARAMETERS = 12'h02C;

localparam logic [31:0] ID_VALUE       = 32'h4456_4531;

localparam logic [31:0] STATUS_BUSY     = 32'h1;
localparam logic [31:0] STATUS_FRAMING  = 32'h2;
localparam logic [31:0] STATUS_OVERFLOW = 32'h4;

typedef struct packed {
  logic [31:0] control;
  logic [31:0] class_1;
  logic [31:0] class_2;
  logic [31:0] class_3;
  logic [31:0] motion;
} settings_t;

localparam settings_t DEFAULTS       = '{32'd0, 32'd256, 32'd1024, 32'd4096, 32'd256};
localparam settings_t CAPTION        = '{32'd0, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'd256};
localparam settings_t THRESHOLDS     = '{32'd0, 32'd64, 32'd128, 32'd512, 32'd0};
localparam settings_t FORCE_88       = '{32'd1, 32'd256, 32'd1024, 32'd4096, 32'd256};
localparam settings_t FORCE_248      = '{32'd2, 32'd256, 32'd1024, 32'd4096, 32'd256};
localparam settings_t FORCE_AUTO     = '{32'd3, 32'd256, 32'd1024, 32'd4096, 32'd256};
localparam settings_t SCRAMBLED      = '{32'd2, 32'hFFFF, 32'h0, 32'h1, 32'hFFFF};
localparam settings_t LOW_THRESHOLDS = '{32'd0, 32'd128, 32'd512, 32'd2048, 32'd32};

// =============================================================================
// Case files
// =============================================================================

// Bit 32 marks an entry that no file line filled.
logic [32:0] case_input  [0:MAX_SEGMENTS*SEGMENT_BEATS-1];
logic [32:0] case_output [0:MAX_SEGMENTS*SEGMENT_WORDS-1];
logic [32:0] case_qno    [0:MAX_SEGMENTS*2-1];
string       case_name   = "";
string       case_folder = "tests/cases";

// The files are read by each bench, because the main bench reads them
// whole to catch a surplus segment while the lockstep bench reads only the
// segments asked for, which keeps Icarus from warning of a short file.
task automatic clear_case();
  for (int i = 0; i < MAX_SEGMENTS*SEGMENT_BEATS; i++)
    case_input[i] = {1'b1, 32'h0};
  for (int i = 0; i < MAX_SEGMENTS*SEGMENT_WORDS; i++)
    case_output[i] = {1'b1, 32'h0};
  for (int i = 0; i < MAX_SEGMENTS*2; i++)
    case_qno[i] = {1'b1, 32'h0};
endtask

// every file holds exactly the segments asked for
task automatic check_case(input string path, input int segments);
  for (int i = 0; i < MAX_SEGMENTS*SEGMENT_BEATS; i++)
    if (case_input[i][32] != (i >= segments*SEGMENT_BEATS))
      fail($sformatf("%s.in.hex is missing or does not hold %0d segments", path, segments));
  for (int i = 0; i < MAX_SEGMENTS*SEGMENT_WORDS; i++)
    if (case_output[i][32] != (i >= segments*SEGMENT_WORDS))
      fail($sformatf("%s.out.hex is missing or does not hold %0d segments", path, segments));
  for (int i = 0; i < MAX_SEGMENTS*2; i++)
    if (case_qno[i][32] != (i >= segments*2))
      fail($sformatf("%s.qno.hex is missing or does not hold %0d segments", path, segments));
endtask

function automatic int case_overflow(input int segment);
  return int'(case_qno[2*segment + 1][3:0]);
endfunction

// =============================================================================
// Macroblock input
// =============================================================================

logic [32:0] input_queue [$];
int          input_position = 0;
longint      input_accepted = 0;
longint      input_last_cycle [$];

task automatic send_beats(input int segment, input int first, input int count, input bit last);
  for (int beat = first; beat < first + count; beat++)
    input_queue.push_back({last && beat == first + count - 1,
                           case_input[segment*SEGMENT_BEATS + beat % SEGMENT_BEATS][31:0]});
endtask

// =============================================================================
// DIF output
// =============================================================================

// A mask bit of 0 leaves that bit of the word unchecked.
logic [31:0] expect_queue [$];
logic [31:0] expect_mask  [$];
string       expect_label [$];
int          output_position = 0;

task automatic expect_segment(input int segment);
  for (int word = 0; word < SEGMENT_WORDS; word++) begin
    expect_queue.push_back(case_output[segment*SEGMENT_WORDS + word][31:0]);
    expect_mask.push_back(32'hFFFF_FFFF);
  end
  expect_label.push_back($sformatf("%s segment %0d", case_name, segment));
endtask

// =============================================================================
// Register access
// =============================================================================

// The lockstep bench sets netlist_checked and its apb_transfer leaves the
// netlist's apb_rdata and apb_slverr here, so that the checks below hold on
// the netlist as well as on the design that apb_transfer reports.
bit          netlist_checked = 1'b0;
logic [31:0] netlist_rdata   = '0;
logic        netlist_slverr  = 1'b0;

task automatic expect_netlist_slverr(input bit write, input logic [11:0] address,
                                     input bit error_expected);
  if (netlist_checked && netlist_slverr !== error_expected)
    fail($sformatf("APB %s of 0x%03h: netlist apb_slverr %b", write ? "write" : "read",
                   address, netlist_slverr));
endtask

task automatic write_register_expect(input logic [11:0] address, input logic [31:0] data,
                                     input bit error_expected);
  logic [31:0] unused;
  bit          error;
  apb_transfer(1'b1, address, data, unused, error);
  if (error != error_expected)
    fail($sformatf("APB write of 0x%03h: apb_slverr %0d", address, error));
  expect_netlist_slverr(1'b1, address, error_expected);
endtask

task automatic write_register(input logic [11:0] address, input logic [31:0] data);
  write_register_expect(address, data, 1'b0);
endtask

task automatic read_register_expect(input logic [11:0] address, output logic [31:0] data,
                                    input bit error_expected);
  bit error;
  apb_transfer(1'b0, address, '0, data, error);
  if (error != error_expected)
    fail($sformatf("APB read of 0x%03h: %s", address, error ? "apb_slverr" : "no apb_slverr"));
  expect_netlist_slverr(1'b0, address, error_expected);
endtask

task automatic read_register(input logic [11:0] address, output logic [31:0] data);
  read_register_expect(address, data, 1'b0);
endtask

task automatic write_staging(input settings_t settings);
  write_register(REG_CONTROL, settings.control);
  write_register(REG_CLASS_1, settings.class_1);
  write_register(REG_CLASS_2, settings.class_2);
  write_register(REG_CLASS_3, settings.class_3);
  write_register(REG_MOTION,  settings.motion);
endtask

task automatic expect_staging(input settings_t settings);
  expect_register(REG_CONTROL, settings.control & 32'h3);
  expect_register(REG_CLASS_1, settings.class_1 & 32'hFFFF);
  expect_register(REG_CLASS_2, settings.class_2 & 32'hFFFF);
  expect_register(REG_CLASS_3, settings.class_3 & 32'hFFFF);
  expect_register(REG_MOTION,  settings.motion  & 32'hFFFF);
endtask

task automatic expect_commit_refused();
  logic [31:0] unused;
  bit          error;
  apb_transfer(1'b1, REG_COMMIT, 32'h1, unused, error);
  if (!error)
    fail("second commit while BUSY: no apb_slverr");
  expect_netlist_slverr(1'b1, REG_COMMIT, 1'b1);
endtask

task automatic expect_read_only(input logic [11:0] address, input logic [31:0] value);
  write_register_expect(address, ~value, 1'b1);
  expect_register(address, value);
endtask

task automatic expect_unmapped(input logic [11:0] address);
  logic [31:0] unused;
  read_register_expect(address, unused, 1'b1);
  write_register_expect(address, 32'hFFFF_FFFF, 1'b1);
endtask

task automatic wait_not_busy();
  logic [31:0] status;
  for (int poll = 0; poll < BUSY_POLLS; poll++) begin
    read_register(REG_STATUS, status);
    if ((status & STATUS_BUSY) == 0)
      return;
  end
  fail("STATUS.BUSY never fell");
endtask

// =============================================================================
// Run steps
// =============================================================================

// Register map from power-on to the first commit. The staging registers
// are left at zero and nothing is committed.
task automatic check_register_map();
  logic [31:0] parameters;
  int          lane_count;
  int          pass_count;

  phase = "identity";
  expect_register(REG_ID, ID_VALUE);
  read_register(REG_PARAMETERS, parameters);
  lane_count = int'(parameters[4:0]);
  pass_count = int'(parameters[9:5]);
  if (lane_count == 0 || pass_count != (16 + lane_count - 1) / lane_count
      || parameters[31:10] != 0)
    fail($sformatf("PARAMETERS reads %08h", parameters));
  wait_not_busy();

  phase = "reset values";
  expect_staging(DEFAULTS);
  expect_register(REG_COMMIT, 32'h0);
  expect_register(REG_STATUS, 32'h0);
  expect_register(REG_CODED, 32'h0);
  expect_register(REG_DROPPED, 32'h0);
  expect_register(REG_OVERFLOWED, 32'h0);

  phase = "staging read-back";
  write_staging('{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
  expect_staging('{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
  write_staging('{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hA5A5_5A5A});
  expect_staging('{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hA5A5_5A5A});
  write_staging('{32'h1, 32'h0001, 32'h0020, 32'h0300, 32'h4000});
  expect_staging('{32'h1, 32'h0001, 32'h0020, 32'h0300, 32'h4000});
  write_staging('0);
  expect_staging('0);

  phase = "read-only and unmapped offsets";
  expect_read_only(REG_ID, ID_VALUE);
  expect_read_only(REG_CODED, 32'h0);
  expect_read_only(REG_DROPPED, 32'h0);
  expect_read_only(REG_OVERFLOWED, 32'h0);
  expect_read_only(REG_PARAMETERS, parameters);
  expect_unmapped(12'h030);
  expect_unmapped(12'h0FC);
  expect_unmapped(12'h404);
  expect_unmapped(12'h800);
  expect_unmapped(12'hFFC);
  expect_unmapped(12'h005);
  expect_staging('0);
  expect_register(REG_CODED, 32'h0);

  phase = "writes that do not commit";
  write_register(REG_COMMIT, 32'hFFFF_FFFE);
  write_register(REG_STATUS, 32'hFFFF_FFFF);
  expect_register(REG_STATUS, 32'h0);
  expect_register(REG_COMMIT, 32'h0);
endtask

task automatic send_flat_first();
  phase = "flat segment first after reset";
  send_segment(0);
  load_case("flatmix", 2);
  phase = "flatmix";
  send_segment(0);
  send_segment(1);
  wait_output_done();
  expect_counts(3, 0, 0);
endtask

task automatic send_dct_modes();
  load_case("motion_auto", 1);
  phase = "DCT_FORCE 0";
  send_segment(0);
  wait_output_done();

  commit(FORCE_88);
  load_case("motion_88", 1);
  phase = "DCT_FORCE 1";
  send_segment(0);
  wait_output_done();

  commit(FORCE_248);
  load_case("motion_248", 1);
  phase = "DCT_FORCE 2";
  send_segment(0);
  wait_output_done();

  commit(FORCE_AUTO);
  load_case("motion_auto", 1);
  phase = "DCT_FORCE 3";
  send_segment(0);
  wait_output_done();
  expect_counts(4, 0, 0);
endtask

// Busy segments between the segments that framing drops
task automatic send_framing_errors();
  load_case("busy", 8);
  phase = "good segment";
  send_segment(0);

  phase = "mb_last on beat 100";
  send_beats(4, 0, 100, 1'b1);
  send_segment(1);

  phase = "beat 480 without mb_last";
  send_beats(5, 0, SEGMENT_BEATS, 1'b0);
  send_beats(6, 0, 37, 1'b1);
  send_segment(2);

  phase = "mb_last on three beats in a row";
  send_beats(7, 0, 10, 1'b0);
  send_beats(7, 10, 1, 1'b1);
  send_beats(7, 11, 1, 1'b1);
  send_beats(7, 12, 1, 1'b1);
  send_segment(3);
endtask

// A commit made while the core is held in reset completes after its release
task automatic commit_during_core_reset();
  logic [31:0] status;

  phase = "commits during core reset";
  assert_core_reset();
  flush_streams();
  write_staging(CAPTION);
  wait_not_busy();
  write_register(REG_COMMIT, 32'h1);
  read_register(REG_STATUS, status);
  if ((status & STATUS_BUSY) == 0)
    fail("STATUS.BUSY clear after a commit while the core is held in reset");
  write_staging(SCRAMBLED);
  expect_commit_refused();
  repeat (20) @(posedge pclk);
  read_register(REG_STATUS, status);
  if ((status & STATUS_BUSY) == 0)
    fail("STATUS.BUSY clear while the core is held in reset");
  load_case("caption", 1);
  send_segment(0);
  release_core_reset();
  phase = "segment with the settings committed during reset";
  wait_not_busy();
  wait_output_done();
endtask

task automatic commit_back_to_back();
  phase = "commits back to back";
  write_staging(THRESHOLDS);
  write_register(REG_COMMIT, 32'h1);
  expect_commit_refused();
  wait_not_busy();
  expect_staging(THRESHOLDS);

  load_case("thresholds", 1);
  phase = "thresholds segment";
  send_segment(0);
  wait_output_done();
  expect_counts(1, 0, 0);
endtask

// Seven segments counted in one status transfer set bits 0 to 2 of the
// coded and overflowed counts.
task automatic send_held_overflows();
  phase = "overflows while the APB side is in reset";
  @(negedge pclk);
  presetn = 1'b0;
  load_case("noise", 1);
  for (int segment = 0; segment < HELD_OVERFLOWS; segment++)
    send_segment(0);
  wait_output_done();
  @(negedge pclk);
  presetn = 1'b1;
  expect_counts(HELD_OVERFLOWS, 0, HELD_OVERFLOWS);
endtask

// An access offered during an APB reset must not complete.
task automatic offer_access_in_apb_reset();
  @(negedge pclk);
  presetn = 1'b0;
  repeat (2) @(posedge pclk);

  @(negedge pclk);
  apb_sel    <= 1'b1;
  apb_write  <= 1'b1;
  apb_addr   <= REG_CLASS_1;
  apb_wdata  <= 32'h0000_1234;
  @(negedge pclk);
  apb_enable <= 1'b1;
  repeat (4) @(posedge pclk);
  @(negedge pclk);
  apb_sel    <= 1'b0;
  apb_enable <= 1'b0;
  apb_write  <= 1'b0;
  @(posedge pclk);

  #2;
  presetn = 1'b1;
  phase = "first access after APB reset";
endtask

// Registers and segments after an APB reset in traffic
task automatic finish_apb_reset();
  expect_staging(DEFAULTS);
  expect_register(REG_STATUS, 32'h0);
  expect_register(REG_CODED, 32'h0);
  expect_register(REG_ID, ID_VALUE);

  phase = "segments across APB reset";
  send_segment(0);
  wait_output_done();
  expect_counts(3, 0, 0);

  // APB reset while the core captures a commit
  phase = "APB reset after a commit";
  write_staging(SCRAMBLED);
  wait_not_busy();
  write_register(REG_COMMIT, 32'h1);
  presetn = 1'b0;
  repeat (4) @(posedge pclk);
  @(negedge pclk);
  presetn = 1'b1;
  expect_register(REG_STATUS, 32'h0);
  expect_staging(DEFAULTS);
  phase = "segment after an interrupted commit";
  send_segment(0);
  wait_output_done();

  commit(CAPTION);
  load_case("caption", 1);
  phase = "commit after an interrupted commit";
  send_segment(0);
  wait_output_done();
  expect_counts(2, 0, 0);
endtask

// Every block alternates rows of samples 144 and 112 and takes the 2-4-8
// mode. The thirty blocks are equal, every macroblock is coded at QNO 15
// and no code stream overflows its area, so the five payloads share their
// first 64 bits. The other beats are framed and counted only.
task automatic send_scan_248();
  phase = "2-4-8 segment";
  for (int beat = 0; beat < SEGMENT_BEATS; beat++)
    input_queue.push_back({beat == SEGMENT_BEATS - 1,
                           (beat / 2) % 2 ? 32'h7070_7070 : 32'h9090_9090});
  for (int macroblock = 0; macroblock < 5; macroblock++)
    for (int word = 0; word < PAYLOAD_WORDS; word++) begin
      expect_queue.push_back((word == 0) ? SCAN_248_BEAT_1 :
                             (word == 1) ? SCAN_248_BEAT_2 : 32'h0);
      expect_mask.push_back((word < 2) ? 32'hFFFF_FFFF : 32'h0);
    end
  expect_label.push_back("scan_248 segment");
  wait_output_done();
endtask

// Events that find no running APB side pile up behind one open status
// transfer. Both sets of counts start from zero, because an APB reset
// clears the counters. The bench starts it once mb_ready is high after
// power-on.
task automatic send_status_saturation();
  logic [31:0] overflowed;

  // Coded segments during an APB reset. The flat case has no 2-4-8 block,
  // so this step does not depend on the scan order.
  load_case("flat", 1);
  phase = "segments coded during an APB reset";
  @(negedge pclk);
  presetn = 1'b0;
  for (int segment = 0; segment < SATURATION_SEGMENTS; segment++)
    send_segment(0);
  wait_output_done();
  @(negedge pclk);
  presetn = 1'b1;
  phase = "counts after the APB reset";
  repeat (60) @(posedge pclk);
  expect_register(REG_CODED,      32'd16);
  expect_register(REG_DROPPED,    32'd0);
  expect_register(REG_OVERFLOWED, 32'd0);
  expect_register(REG_STATUS,     32'h0);

  @(negedge pclk);
  presetn = 1'b0;
  repeat (2) @(posedge pclk);
  @(negedge pclk);
  presetn = 1'b1;

  // A segment reports its overflow at selection and its coding only when
  // it has left, so the first segment is counted as overflowed before pclk
  // stops. Its coding then opens the transfer that stays pending, and the
  // other sixteen overflows and codings fill both accumulators. OVERFLOW
  // is cleared first, so only the saturated accumulator can set it again.
  load_case("noise", 1);
  if (case_overflow(0) != 1)
    fail("noise case does not overflow");
  phase = "first overflowed segment";
  send_segment(0);
  overflowed = 0;
  while (overflowed == 0)
    read_register(REG_OVERFLOWED, overflowed);
  write_register(REG_STATUS, STATUS_OVERFLOW);
  repeat (20) @(posedge pclk);
  @(negedge pclk);
  pclk_stopped = 1'b1;
  if (output_position == expect_queue.size())
    fail("first overflowed segment left before pclk stopped");

  phase = "segments overflowed with pclk stopped";
  wait_output_done();
  for (int segment = 1; segment < SATURATION_SEGMENTS; segment++)
    send_segment(0);
  wait_output_done();
  pclk_stopped = 1'b0;
  phase = "counts after pclk restarts";
  repeat (60) @(posedge pclk);
  expect_register(REG_CODED,      32'd16);
  expect_register(REG_DROPPED,    32'd0);
  expect_register(REG_OVERFLOWED, 32'd16);
  expect_register(REG_STATUS,     STATUS_OVERFLOW);

  // With pclk stopped before the first event, the first overflow opens the
  // transfer alone, so 15 codings and 15 more overflows wait behind it.
  @(negedge pclk);
  presetn = 1'b0;
  repeat (2) @(posedge pclk);
  @(negedge pclk);
  presetn = 1'b1;
  repeat (20) @(posedge pclk);
  @(negedge pclk);
  pclk_stopped = 1'b1;

  load_case("noise", 1);
  phase = "segments coded with pclk stopped throughout";
  for (int segment = 0; segment < SATURATION_SEGMENTS; segment++)
    send_segment(0);
  wait_output_done();
  pclk_stopped = 1'b0;
  phase = "counts after pclk restarts again";
  repeat (60) @(posedge pclk);
  expect_register(REG_CODED,      32'd15);
  expect_register(REG_DROPPED,    32'd0);
  expect_register(REG_OVERFLOWED, 32'd16);
  expect_register(REG_STATUS,     STATUS_OVERFLOW);
endtask
