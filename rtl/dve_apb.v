// ----------------------------------------------------------------------------
// dve_apb.v : APB registers, configuration and status crossings
// ----------------------------------------------------------------------------

module dve_apb #(
    parameter LANES = 8
) (
    input         pclk,
    input         presetn,
    input         clk,
    input         rst_n,
    input         test_enable,

    input         apb_sel,
    input         apb_enable,
    input         apb_write,
    input  [11:0] apb_addr,
    input  [31:0] apb_wdata,
    output [31:0] apb_rdata,
    output        apb_ready,
    output        apb_slverr,

    output [1:0]  dct_force,
    output [15:0] class_threshold_1,
    output [15:0] class_threshold_2,
    output [15:0] class_threshold_3,
    output [15:0] motion_threshold,
    output        configured,

    input         segment_coded,
    input         segment_dropped,
    input         segment_overflowed,
    output        dropped_full
);

localparam [4:0] LANE_COUNT = LANES;
localparam [4:0] PASSES     = (16 + LANES - 1) / LANES;

localparam [31:0] IDENTIFIER = 32'h44564531;

localparam [1:0]  DEFAULT_DCT_FORCE         = 2'd0;
localparam [15:0] DEFAULT_CLASS_THRESHOLD_1 = 16'd256;
localparam [15:0] DEFAULT_CLASS_THRESHOLD_2 = 16'd1024;
localparam [15:0] DEFAULT_CLASS_THRESHOLD_3 = 16'd4096;
localparam [15:0] DEFAULT_MOTION_THRESHOLD  = 16'd256;

localparam [65:0] DEFAULT_SET = {DEFAULT_DCT_FORCE,
                                 DEFAULT_CLASS_THRESHOLD_1,
                                 DEFAULT_CLASS_THRESHOLD_2,
                                 DEFAULT_CLASS_THRESHOLD_3,
                                 DEFAULT_MOTION_THRESHOLD};

localparam [11:0] ADDRESS_ID                  = 12'h000;
localparam [11:0] ADDRESS_CONTROL             = 12'h004;
localparam [11:0] ADDRESS_CLASS_THRESHOLD_1   = 12'h008;
localparam [11:0] ADDRESS_CLASS_THRESHOLD_2   = 12'h00C;
localparam [11:0] ADDRESS_CLASS_THRESHOLD_3   = 12'h010;
localparam [11:0] ADDRESS_MOTION_THRESHOLD    = 12'h014;
localparam [11:0] ADDRESS_COMMIT              = 12'h018;
localparam [11:0] ADDRESS_STATUS              = 12'h01C;
localparam [11:0] ADDRESS_SEGMENTS_CODED      = 12'h020;
localparam [11:0] ADDRESS_SEGMENTS_DROPPED    = 12'h024;
localparam [11:0] ADDRESS_SEGMENTS_OVERFLOWED = 12'h028;
localparam [11:0] ADDRESS_PARAMETERS          = 12'h02C;

reg         ready;
reg         slverr;
reg  [31:0] read_data;
reg  [31:0] read_value;

reg  [1:0]  staging_dct_force;
reg  [15:0] staging_class_threshold_1;
reg  [15:0] staging_class_threshold_2;
reg  [15:0] staging_class_threshold_3;
reg  [15:0] staging_motion_threshold;

reg  [65:0] held_set;
reg         config_request;

reg         status_acknowledge;
reg         status_update;
reg  [11:0] status_capture;
reg  [15:0] segments_coded;
reg  [15:0] segments_dropped;
reg  [15:0] segments_overflowed;
reg         framing_flag;
reg         overflow_flag;

wire        config_acknowledge_seen;
wire        config_pull_seen;
wire        status_request_seen;

reg  [65:0] capture_set;
reg  [65:0] shadow_set;
reg         config_confirm;
reg  [1:0]  confirm_count;
reg         config_acknowledge;
reg         config_taken;
reg         config_pull;

reg  [3:0]  coded_count;
reg  [3:0]  dropped_count;
reg  [3:0]  overflowed_count;
reg  [11:0] status_word;
reg         status_request;

wire        config_request_seen;
wire        status_acknowledge_seen;

// ============================================================================
// pclk domain
// ============================================================================

// ---- Access decode ---------------------------------------------------------

// The ready flop gives every transfer exactly one wait state.
wire access       = apb_sel & apb_enable & ~ready;
wire write_access = access & apb_write;
wire read_access  = access & ~apb_write;

wire select_id                  = apb_addr == ADDRESS_ID;
wire select_control             = apb_addr == ADDRESS_CONTROL;
wire select_class_threshold_1   = apb_addr == ADDRESS_CLASS_THRESHOLD_1;
wire select_class_threshold_2   = apb_addr == ADDRESS_CLASS_THRESHOLD_2;
wire select_class_threshold_3   = apb_addr == ADDRESS_CLASS_THRESHOLD_3;
wire select_motion_threshold    = apb_addr == ADDRESS_MOTION_THRESHOLD;
wire select_commit              = apb_addr == ADDRESS_COMMIT;
wire select_status              = apb_addr == ADDRESS_STATUS;
wire select_segments_coded      = apb_addr == ADDRESS_SEGMENTS_CODED;
wire select_segments_dropped    = apb_addr == ADDRESS_SEGMENTS_DROPPED;
wire select_segments_overflowed = apb_addr == ADDRESS_SEGMENTS_OVERFLOWED;
wire select_parameters          = apb_addr == ADDRESS_PARAMETERS;

wire select_writable = select_control
                     | select_class_threshold_1
                     | select_class_threshold_2
                     | select_class_threshold_3
                     | select_motion_threshold
                     | select_commit
                     | select_status;

wire select_read_only = select_id
                      | select_segments_coded
                      | select_segments_dropped
                      | select_segments_overflowed
                      | select_parameters;

wire busy           = config_request | config_acknowledge_seen;
wire commit_request = write_access & select_commit & apb_wdata[0];
wire commit         = commit_request & ~busy;

wire access_error = ~(select_writable | select_read_only)
                  | (apb_write & select_read_only)
                  | (commit_request & busy);

// ---- Transfer response -----------------------------------------------------

always @(posedge pclk or negedge presetn) begin
    if (!presetn)
        ready <= 1'b0;
    else
        ready <= access;
end

always @(posedge pclk or negedge presetn) begin
    if (!presetn)
        slverr <= 1'b0;
    else
        slverr <= access & access_error;
end

always @(*) begin
    case (apb_addr)
        ADDRESS_ID:                  read_value = IDENTIFIER;
        ADDRESS_CONTROL:             read_value = {30'd0, staging_dct_force};
        ADDRESS_CLASS_THRESHOLD_1:   read_value = {16'd0, staging_class_threshold_1};
        ADDRESS_CLASS_THRESHOLD_2:   read_value = {16'd0, staging_class_threshold_2};
        ADDRESS_CLASS_THRESHOLD_3:   read_value = {16'd0, staging_class_threshold_3};
        ADDRESS_MOTION_THRESHOLD:    read_value = {16'd0, staging_motion_threshold};
        ADDRESS_STATUS:              read_value = {29'd0, overflow_flag, framing_flag, busy};
        ADDRESS_SEGMENTS_CODED:      read_value = {16'd0, segments_coded};
        ADDRESS_SEGMENTS_DROPPED:    read_value = {16'd0, segments_dropped};
        ADDRESS_SEGMENTS_OVERFLOWED: read_value = {16'd0, segments_overflowed};
        ADDRESS_PARAMETERS:          read_value = {22'd0, PASSES, LANE_COUNT};
        default:                     read_value = 32'd0;
    endcase
end

wire read_data_clock;

dve_clock_gate u_read_data_gate (
    .clock       (pclk),
    .enable      (read_access),
    .test_enable (test_enable),
    .gated_clock (read_data_clock)
);

always @(posedge read_data_clock) begin
    read_data <= read_value;
end

assign apb_rdata  = read_data;
assign apb_ready  = ready;
assign apb_slverr = slverr;

// ---- Staging registers -----------------------------------------------------

// Every gate of a bank with a reset value stays open during reset. The
// asynchronous reset alone is enough in silicon, but a simulation that
// starts with the reset already low sees no reset edge and would otherwise
// keep these banks at their start values.

wire control_clock;
wire class_threshold_1_clock;
wire class_threshold_2_clock;
wire class_threshold_3_clock;
wire motion_threshold_clock;

dve_clock_gate u_control_gate (
    .clock       (pclk),
    .enable      ((write_access & select_control) | ~presetn),
    .test_enable (test_enable),
    .gated_clock (control_clock)
);

dve_clock_gate u_class_threshold_1_gate (
    .clock       (pclk),
    .enable      ((write_access & select_class_threshold_1) | ~presetn),
    .test_enable (test_enable),
    .gated_clock (class_threshold_1_clock)
);

dve_clock_gate u_class_threshold_2_gate (
    .clock       (pclk),
    .enable      ((write_access & select_class_threshold_2) | ~presetn),
    .test_enable (test_enable),
    .gated_clock (class_threshold_2_clock)
);

dve_clock_gate u_class_threshold_3_gate (
    .clock       (pclk),
    .enable      ((write_access & select_class_threshold_3) | ~presetn),
    .test_enable (test_enable),
    .gated_clock (class_threshold_3_clock)
);

dve_clock_gate u_motion_threshold_gate (
    .clock       (pclk),
    .enable      ((write_access & select_motion_threshold) | ~presetn),
    .test_enable (test_enable),
    .gated_clock (motion_threshold_clock)
);

always @(posedge control_clock or negedge presetn) begin
    if (!presetn)
        staging_dct_force <= DEFAULT_DCT_FORCE;
    else
        staging_dct_force <= apb_wdata[1:0];
end

always @(posedge class_threshold_1_clock or negedge presetn) begin
    if (!presetn)
        staging_class_threshold_1 <= DEFAULT_CLASS_THRESHOLD_1;
    else
        staging_class_threshold_1 <= apb_wdata[15:0];
end

always @(posedge class_threshold_2_clock or negedge presetn) begin
    if (!presetn)
        staging_class_threshold_2 <= DEFAULT_CLASS_THRESHOLD_2;
    else
        staging_class_threshold_2 <= apb_wdata[15:0];
end

always @(posedge class_threshold_3_clock or negedge presetn) begin
    if (!presetn)
        staging_class_threshold_3 <= DEFAULT_CLASS_THRESHOLD_3;
    else
        staging_class_threshold_3 <= apb_wdata[15:0];
end

always @(posedge motion_threshold_clock or negedge presetn) begin
    if (!presetn)
        staging_motion_threshold <= DEFAULT_MOTION_THRESHOLD;
    else
        staging_motion_threshold <= apb_wdata[15:0];
end

// ---- Commit and configuration request --------------------------------------

// A pull from the core is answered with the held set as it stands. BUSY
// covers the whole handshake, up to the fall of the synchronized acknowledge.
wire start_transfer = commit | (config_pull_seen & ~busy);

wire held_clock;

dve_clock_gate u_held_gate (
    .clock       (pclk),
    .enable      (commit | ~presetn),
    .test_enable (test_enable),
    .gated_clock (held_clock)
);

always @(posedge held_clock or negedge presetn) begin
    if (!presetn)
        held_set <= DEFAULT_SET;
    else
        held_set <= {staging_dct_force,
                     staging_class_threshold_1,
                     staging_class_threshold_2,
                     staging_class_threshold_3,
                     staging_motion_threshold};
end

always @(posedge pclk or negedge presetn) begin
    if (!presetn)
        config_request <= 1'b0;
    else if (start_transfer)
        config_request <= 1'b1;
    else if (config_acknowledge_seen)
        config_request <= 1'b0;
end

// ---- Status transfer from the core -----------------------------------------

wire status_take = status_request_seen & ~status_acknowledge;

always @(posedge pclk or negedge presetn) begin
    if (!presetn)
        status_acknowledge <= 1'b0;
    else if (status_take)
        status_acknowledge <= 1'b1;
    else if (!status_request_seen)
        status_acknowledge <= 1'b0;
end

always @(posedge pclk or negedge presetn) begin
    if (!presetn)
        status_update <= 1'b0;
    else
        status_update <= status_take;
end

wire status_capture_clock;

dve_clock_gate u_status_capture_gate (
    .clock       (pclk),
    .enable      (status_take),
    .test_enable (test_enable),
    .gated_clock (status_capture_clock)
);

always @(posedge status_capture_clock) begin
    status_capture <= status_word;
end

wire [3:0] coded_amount      = status_capture[3:0];
wire [3:0] dropped_amount    = status_capture[7:4];
wire [3:0] overflowed_amount = status_capture[11:8];

// ---- Counts and sticky flags -----------------------------------------------

wire counts_clock;

dve_clock_gate u_counts_gate (
    .clock       (pclk),
    .enable      (status_update | ~presetn),
    .test_enable (test_enable),
    .gated_clock (counts_clock)
);

always @(posedge counts_clock or negedge presetn) begin
    if (!presetn)
        segments_coded <= 16'd0;
    else
        segments_coded <= segments_coded + {12'd0, coded_amount};
end

always @(posedge counts_clock or negedge presetn) begin
    if (!presetn)
        segments_dropped <= 16'd0;
    else
        segments_dropped <= segments_dropped + {12'd0, dropped_amount};
end

always @(posedge counts_clock or negedge presetn) begin
    if (!presetn)
        segments_overflowed <= 16'd0;
    else
        segments_overflowed <= segments_overflowed + {12'd0, overflowed_amount};
end

// A new event wins over a clear in the same cycle, so that none is lost.
wire status_write = write_access & select_status;

always @(posedge pclk or negedge presetn) begin
    if (!presetn)
        framing_flag <= 1'b0;
    else if (status_update & (dropped_amount != 4'd0))
        framing_flag <= 1'b1;
    else if (status_write & apb_wdata[1])
        framing_flag <= 1'b0;
end

always @(posedge pclk or negedge presetn) begin
    if (!presetn)
        overflow_flag <= 1'b0;
    else if (status_update & (overflowed_amount != 4'd0))
        overflow_flag <= 1'b1;
    else if (status_write & apb_wdata[2])
        overflow_flag <= 1'b0;
end

// ============================================================================
// Crossing synchronizers
// ============================================================================

dve_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_seen)
);

dve_sync u_config_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (config_acknowledge),
    .q     (config_acknowledge_seen)
);

dve_sync u_config_pull_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (config_pull),
    .q     (config_pull_seen)
);

dve_sync u_status_request_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (status_request),
    .q     (status_request_seen)
);

dve_sync u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_seen)
);

// ============================================================================
// clk domain
// ============================================================================

// ---- Configuration capture and confirmation --------------------------------

// The held set is captured on the rising edge of the synchronized request
// and used only if the request is still high four cycles later. An APB
// reset drops the request at any time, and this check discards a capture
// that may have seen the held set change.
wire config_idle    = ~config_confirm & ~config_acknowledge;
wire capture_enable = config_idle & config_request_seen;
wire shadow_enable  = config_confirm & config_request_seen & (confirm_count == 2'd3);

wire capture_clock;
wire shadow_clock;

dve_clock_gate u_capture_gate (
    .clock       (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clock (capture_clock)
);

always @(posedge capture_clock) begin
    capture_set <= held_set;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        config_confirm <= 1'b0;
    else if (capture_enable)
        config_confirm <= 1'b1;
    else if (!config_request_seen | (confirm_count == 2'd3))
        config_confirm <= 1'b0;
end

always @(posedge clk) begin
    if (!config_confirm)
        confirm_count <= 2'd0;
    else
        confirm_count <= confirm_count + 2'd1;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        config_acknowledge <= 1'b0;
    else if (shadow_enable)
        config_acknowledge <= 1'b1;
    else if (!config_request_seen)
        config_acknowledge <= 1'b0;
end

// ---- Shadow set ------------------------------------------------------------

dve_clock_gate u_shadow_gate (
    .clock       (clk),
    .enable      (shadow_enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (shadow_clock)
);

always @(posedge shadow_clock or negedge rst_n) begin
    if (!rst_n)
        shadow_set <= DEFAULT_SET;
    else
        shadow_set <= capture_set;
end

assign dct_force         = shadow_set[65:64];
assign class_threshold_1 = shadow_set[63:48];
assign class_threshold_2 = shadow_set[47:32];
assign class_threshold_3 = shadow_set[31:16];
assign motion_threshold  = shadow_set[15:0];

// ---- Configuration pull after reset ----------------------------------------

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        config_taken <= 1'b0;
    else if (shadow_enable)
        config_taken <= 1'b1;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        config_pull <= 1'b0;
    else
        config_pull <= ~config_taken;
end

assign configured = config_taken;

// ---- Status accumulators ---------------------------------------------------

wire status_pending = (coded_count != 4'd0)
                    | (dropped_count != 4'd0)
                    | (overflowed_count != 4'd0);

wire status_send = status_pending & ~status_request & ~status_acknowledge_seen;

// Events of the sending cycle stay in the cleared accumulators. The coded
// and overflowed accumulators saturate at 15; the dropped one is kept
// below 16 by mb_ready.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        coded_count <= 4'd0;
    else if (status_send)
        coded_count <= {3'd0, segment_coded};
    else
        coded_count <= coded_count + {3'd0, segment_coded & (coded_count != 4'd15)};
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        dropped_count <= 4'd0;
    else if (status_send)
        dropped_count <= {3'd0, segment_dropped};
    else
        dropped_count <= dropped_count + {3'd0, segment_dropped};
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        overflowed_count <= 4'd0;
    else if (status_send)
        overflowed_count <= {3'd0, segment_overflowed};
    else
        overflowed_count <= overflowed_count + {3'd0, segment_overflowed & (overflowed_count != 4'd15)};
end

assign dropped_full = dropped_count == 4'd15;

wire status_word_clock;

dve_clock_gate u_status_word_gate (
    .clock       (clk),
    .enable      (status_send),
    .test_enable (test_enable),
    .gated_clock (status_word_clock)
);

always @(posedge status_word_clock) begin
    status_word <= {overflowed_count, dropped_count, coded_count};
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        status_request <= 1'b0;
    else if (status_send)
        status_request <= 1'b1;
    else if (status_acknowledge_seen)
        status_request <= 1'b0;
end

endmodule
