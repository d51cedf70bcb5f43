module crfd #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [639:0] score_tdata,
  input  logic         score_tvalid,
  output logic         score_tready,
  input  logic         score_tlast,
  input  logic         score_tuser,
  input  logic         score_tid,

  input  logic [63:0]  chain_in_data,
  input  logic         chain_in_valid,
  output logic [3:0]   chain_in_credit,

  output logic [63:0]  chain_out_data,
  output logic         chain_out_valid,
  input  logic [3:0]   chain_out_credit
);

  localparam int WINDOW = 64 / LANES;
  localparam int GROUP_BITS = $clog2(WINDOW);
  localparam int LANE_BITS = $clog2(LANES);

  // internal reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  assign scan_out = 8'd0;

  // ingress
  logic [1:0][3:0][15:0][40:0] buffer;
  logic [1:0]                  release_buffer;
  logic [1:0]                  buffer_reading;
  logic [1:0]                  timestep_ready;
  logic [1:0][1:0]             ready_pass;
  logic [1:0][6:0]             ready_timestep;
  logic [1:0]                  ready_first;
  logic [1:0]                  ready_final;
  logic [1:0][7:0]             ready_length;
  logic [1:0][6:0]             ready_stream;
  logic [1:0]                  backward_pass;
  logic [1:0]                  tracing;
  logic [1:0]                  emitting;
  logic [1:0][7:0]             chunks;
  logic                        status_valid;
  logic [63:0]                 status_beat;
  logic                        status_taken;

  crfd_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset          (reset),
    .scan_en        (scan_en),
    .score_tdata    (score_tdata),
    .score_tvalid   (score_tvalid),
    .score_tready   (score_tready),
    .score_tlast    (score_tlast),
    .score_tuser    (score_tuser),
    .score_tid      (score_tid),
    .buffer         (buffer),
    .release_buffer (release_buffer),
    .buffer_reading (buffer_reading),
    .timestep_ready (timestep_ready),
    .ready_pass     (ready_pass),
    .ready_timestep (ready_timestep),
    .ready_first    (ready_first),
    .ready_final    (ready_final),
    .ready_length   (ready_length),
    .ready_stream   (ready_stream),
    .backward_pass  (backward_pass),
    .tracing        (tracing),
    .emitting       (emitting),
    .chunks         (chunks),
    .status_valid   (status_valid),
    .status_beat    (status_beat),
    .status_taken   (status_taken)
  );

  // sequencer
  logic [1:0]                  start_allowed;
  logic [1:0]                  older_valid;
  logic [1:0][7:0]             older_length;
  logic [1:0]                  older_reading;
  logic [1:0][7:0]             older_next;
  logic                        final_valid;
  logic                        final_first;
  logic                        final_slot;
  logic [7:0]                  final_length;
  logic [6:0]                  final_stream;
  logic [1:0]                  column_set;
  logic                        read_valid;
  logic                        read_slot;
  logic [GROUP_BITS-1:0]       read_group;
  logic                        read_max_mode;
  logic                        read_backward;
  logic                        read_first;
  logic                        read_set;
  logic                        write_valid;
  logic                        write_slot;
  logic [GROUP_BITS-1:0]       write_group;
  logic                        write_set;
  logic                        lane_enable;
  logic [LANES-1:0][15:0]      value;
  logic [LANES-1:0][2:0]       pointer;
  logic                        term_valid;
  logic                        term_slot;
  logic [GROUP_BITS-1:0]       term_group;
  logic [6:0]                  term_timestep;
  logic [LANES-1:0][15:0]      forward_value;
  logic                        quality_valid;
  logic                        quality_slot;
  logic [6:0]                  quality_timestep;
  logic [4:0][7:0]             quality;
  logic                        trace_read_request;
  logic [7:0]                  trace_read_address;
  logic                        trace_read_grant;
  logic                        class_write_request;
  logic [7:0]                  class_write_address;
  logic [5:0]                  class_write_value;
  logic                        class_write_grant;
  logic                        emit_read_request;
  logic [7:0]                  emit_read_address;
  logic [7:0]                  emit_class_address;
  logic                        emit_read_grant;
  logic [7:0]                  bank_request;
  logic [7:0]                  bank_write;
  logic [7:0][7:0]             bank_address;
  logic [7:0][127:0]           bank_write_data;
  logic [7:0][127:0]           bank_read_data;

  crfd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .timestep_ready      (timestep_ready),
    .ready_pass          (ready_pass),
    .ready_timestep      (ready_timestep),
    .ready_first         (ready_first),
    .ready_final         (ready_final),
    .ready_length        (ready_length),
    .ready_stream        (ready_stream),
    .backward_pass       (backward_pass),
    .release_buffer      (release_buffer),
    .buffer_reading      (buffer_reading),
    .start_allowed       (start_allowed),
    .older_valid         (older_valid),
    .older_length        (older_length),
    .older_reading       (older_reading),
    .older_next          (older_next),
    .final_valid         (final_valid),
    .final_first         (final_first),
    .final_slot          (final_slot),
    .final_length        (final_length),
    .final_stream        (final_stream),
    .column_set          (column_set),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .read_group          (read_group),
    .read_max_mode       (read_max_mode),
    .read_backward       (read_backward),
    .read_first          (read_first),
    .read_set            (read_set),
    .write_valid         (write_valid),
    .write_slot          (write_slot),
    .write_group         (write_group),
    .write_set           (write_set),
    .lane_enable         (lane_enable),
    .value               (value),
    .pointer             (pointer),
    .term_valid          (term_valid),
    .term_slot           (term_slot),
    .term_group          (term_group),
    .term_timestep       (term_timestep),
    .forward_value       (forward_value),
    .quality_valid       (quality_valid),
    .quality_slot        (quality_slot),
    .quality_timestep    (quality_timestep),
    .quality             (quality),
    .trace_read_request  (trace_read_request),
    .trace_read_address  (trace_read_address),
    .trace_read_grant    (trace_read_grant),
    .class_write_request (class_write_request),
    .class_write_address (class_write_address),
    .class_write_value   (class_write_value),
    .class_write_grant   (class_write_grant),
    .emit_read_request   (emit_read_request),
    .emit_read_address   (emit_read_address),
    .emit_class_address  (emit_class_address),
    .emit_read_grant     (emit_read_grant),
    .bank_request        (bank_request),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .bank_write_data     (bank_write_data),
    .bank_read_data      (bank_read_data)
  );

  // column store
  logic [LANES-1:0][15:0]      stay_value;
  logic [LANES-1:0][3:0][15:0] move_value;
  logic [LANES-1:0][8:0]       stay_score;
  logic [LANES-1:0][3:0][7:0]  move_score;
  logic [15:0]                 offset;
  logic                        trace_slot;
  logic [2:0]                  trace_part;
  logic [7:0][15:0]            trace_value;

  crfd_column_store #(
    .LANES (LANES)
  ) u_column_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .buffer        (buffer),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_group    (read_group),
    .read_backward (read_backward),
    .read_first    (read_first),
    .read_set      (read_set),
    .stay_value    (stay_value),
    .move_value    (move_value),
    .stay_score    (stay_score),
    .move_score    (move_score),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_group   (write_group),
    .write_set     (write_set),
    .value         (value),
    .offset        (offset),
    .trace_slot    (trace_slot),
    .trace_set     (column_set[trace_slot]),
    .trace_part    (trace_part),
    .trace_value   (trace_value)
  );

  // lanes, each on its own gated clock
  logic [LANES-1:0]            lane_clock;
  logic [LANES-1:0][4:0][15:0] edge_term;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    crfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clock (lane_clock[l])
    );

    crfd_lane u_lane (
      .clk        (lane_clock[l]),
      .max_mode   (read_max_mode),
      .state      ({read_group, LANE_BITS'(l)}),
      .stay_value (stay_value[l]),
      .move_value (move_value[l]),
      .stay_score (stay_score[l]),
      .move_score (move_score[l]),
      .edge_term  (edge_term[l]),
      .offset     (offset),
      .value      (value[l]),
      .pointer    (pointer[l])
    );
  end

  // posterior
  crfd_posterior #(
    .LANES (LANES)
  ) u_posterior (
    .clk              (clk),
    .reset            (reset),
    .term_valid       (term_valid),
    .term_slot        (term_slot),
    .term_group       (term_group),
    .term_timestep    (term_timestep),
    .edge_term        (edge_term),
    .forward_value    (forward_value),
    .quality_valid    (quality_valid),
    .quality_slot     (quality_slot),
    .quality_timestep (quality_timestep),
    .quality          (quality)
  );

  // banks
  crfd_bank u_bank [7:0] (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .request    (bank_request),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data)
  );

  // traceback and emission
  logic        result_valid;
  logic [63:0] result_beat;
  logic        result_taken;

  crfd_traceback u_traceback (
    .clk                 (clk),
    .reset               (reset),
    .final_valid         (final_valid),
    .final_first         (final_first),
    .final_slot          (final_slot),
    .final_length        (final_length),
    .final_stream        (final_stream),
    .start_allowed       (start_allowed),
    .older_valid         (older_valid),
    .older_length        (older_length),
    .older_reading       (older_reading),
    .older_next          (older_next),
    .tracing             (tracing),
    .emitting            (emitting),
    .chunks              (chunks),
    .trace_slot          (trace_slot),
    .trace_part          (trace_part),
    .trace_value         (trace_value),
    .trace_read_request  (trace_read_request),
    .trace_read_address  (trace_read_address),
    .trace_read_grant    (trace_read_grant),
    .class_write_request (class_write_request),
    .class_write_address (class_write_address),
    .class_write_value   (class_write_value),
    .class_write_grant   (class_write_grant),
    .emit_read_request   (emit_read_request),
    .emit_read_address   (emit_read_address),
    .emit_class_address  (emit_class_address),
    .emit_read_grant     (emit_read_grant),
    .pointer_data        ({bank_read_data[6][95:0], bank_read_data[4][95:0],
                           bank_read_data[2][95:0], bank_read_data[0][95:0]}),
    .quality_data        (bank_read_data[1][39:0]),
    .class_data          (bank_read_data[3][5:0]),
    .result_valid        (result_valid),
    .result_beat         (result_beat),
    .result_taken        (result_taken)
  );

  // result chain
  crfd_chain u_chain (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset            (reset),
    .chain_in_data    (chain_in_data),
    .chain_in_valid   (chain_in_valid),
    .chain_in_credit  (chain_in_credit),
    .chain_out_data   (chain_out_data),
    .chain_out_valid  (chain_out_valid),
    .chain_out_credit (chain_out_credit),
    .status_valid     (status_valid),
    .status_beat      (status_beat),
    .status_taken     (status_taken),
    .result_valid     (result_valid),
    .result_beat      (result_beat),
    .result_taken     (result_taken)
  );

endmodule
