`ifdef TOF_HIST_1K
`define TOF_HIST_BIN_BITS 10
`else
`define TOF_HIST_BIN_BITS 9
`endif

module tof_hist #(
  parameter FILTER_TAPS = 4,
  parameter BIN_BITS = `TOF_HIST_BIN_BITS
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire [7:0]   ev_valid,
  input  wire [255:0] ev_therm,
  input  wire [87:0]  ev_coarse,
  input  wire         ev_shot,
  output wire         res_valid,
  output wire [63:0]  res_data,
  input  wire         res_ready,
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [9:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  wire                     core_rst_n;
  wire                     port_rst_n;

  // register port crossing
  wire                     request;
  wire                     request_we;
  wire [9:0]               request_addr;
  wire [17:0]              request_wdata;
  wire                     core_ack;
  wire [17:0]              core_rdata;

  // settings and status
  wire                     start_write;
  wire                     stray_clear;
  wire [7:0]               dropped_clear;
  wire                     continuous;
  wire                     calib;
  wire [7:0]               channel_mask;
  wire [15:0]              shots;
  wire [15:0]              tail;
  wire [17:0]              window;
  wire [3:0]               binexp;
  wire [4:0]               separation;
  wire [FILTER_TAPS*8-1:0] weights;
  wire                     storage_clk;
  wire [7:0]               cal_write;
  wire [4:0]               table_index;
  wire [6:0]               cal_data;
  wire [8*7-1:0]           cal_read_data;
  wire [8*16-1:0]          early_counts;
  wire [8*16-1:0]          late_counts;
  wire [8*16-1:0]          dropped_counts;

  // frame
  wire [2:0]               state;
  wire                     start_pending;
  wire                     shot;
  wire                     armed;
  wire                     accepting;
  wire                     opening;
  wire                     frame_open_next;
  wire                     sweep;
  wire [BIN_BITS-1:0]      sweep_bin;
  wire                     readout_start;
  wire                     frame_calib;
  wire [15:0]              frame_shots;
  wire [4:0]               frame_separation;
  wire [7:0]               frame_mask;
  wire [17:0]              frame_window;
  wire [3:0]               frame_binexp;
  wire [18:0]              frame_late_start;
  wire [15:0]              frames;
  wire [15:0]              stray_shots;

  // readout
  wire                     scan_valid;
  wire [2:0]               scan_chan;
  wire [BIN_BITS-1:0]      scan_bin;
  wire [8*16-1:0]          bank_rdata;
  wire                     reads_done;
  wire                     frame_done;
  wire                     push;
  wire [63:0]              push_data;
  wire [4:0]               free_words;

  // resets
  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // register port, with only the field bits carried across
  reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .port_rst_n    (port_rst_n),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata[17:0]),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    ({14'd0, core_rdata})
  );

  reg_file #(
    .FILTER_TAPS (FILTER_TAPS)
  ) u_reg_file (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_we     (request_we),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .ack            (core_ack),
    .read_data      (core_rdata),
    .state          (state),
    .start_pending  (start_pending),
    .frames         (frames),
    .stray_shots    (stray_shots),
    .early_counts   (early_counts),
    .late_counts    (late_counts),
    .dropped_counts (dropped_counts),
    .cal_read_data  (cal_read_data),
    .start_write    (start_write),
    .stray_clear    (stray_clear),
    .dropped_clear  (dropped_clear),
    .continuous     (continuous),
    .calib          (calib),
    .channel_mask   (channel_mask),
    .shots          (shots),
    .tail           (tail),
    .window         (window),
    .binexp         (binexp),
    .separation     (separation),
    .weights        (weights),
    .storage_clk    (storage_clk),
    .cal_write      (cal_write),
    .table_index    (table_index),
    .cal_data       (cal_data)
  );

  frame_ctrl #(
    .BIN_BITS (BIN_BITS)
  ) u_frame (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .ev_shot            (ev_shot),
    .start_write        (start_write),
    .stray_clear        (stray_clear),
    .continuous         (continuous),
    .calib_setting      (calib),
    .shots_setting      (shots),
    .tail_setting       (tail),
    .window_setting     (window),
    .binexp_setting     (binexp),
    .separation_setting (separation),
    .mask_setting       (channel_mask),
    .reads_done         (reads_done),
    .frame_done         (frame_done),
    .state              (state),
    .start_pending      (start_pending),
    .shot               (shot),
    .armed              (armed),
    .accepting          (accepting),
    .opening            (opening),
    .frame_open_next    (frame_open_next),
    .sweep              (sweep),
    .sweep_bin          (sweep_bin),
    .readout_start      (readout_start),
    .frame_calib        (frame_calib),
    .frame_shots        (frame_shots),
    .frame_separation   (frame_separation),
    .frame_window       (frame_window),
    .frame_binexp       (frame_binexp),
    .frame_late_start   (frame_late_start),
    .frame_mask         (frame_mask),
    .frames             (frames),
    .stray_shots        (stray_shots)
  );

  // channels
  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_channel
      wire       channel_clk;
      wire       event_valid;
      wire [BIN_BITS-1:0] event_bin;
      wire       update_busy;

      event_frontend #(
        .BIN_BITS (BIN_BITS)
      ) u_frontend (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .ev_valid        (ev_valid[c]),
        .ev_therm        (ev_therm[32*c+31:32*c]),
        .ev_coarse       (ev_coarse[11*c+10:11*c]),
        .frame_open_next (frame_open_next),
        .armed           (armed),
        .accepting       (accepting),
        .shot            (shot),
        .opening         (opening),
        .masked          (frame_mask[c]),
        .frame_calib     (frame_calib),
        .frame_window    (frame_window),
        .frame_binexp    (frame_binexp),
        .frame_late_start (frame_late_start),
        .storage_clk     (storage_clk),
        .cal_write       (cal_write[c]),
        .table_index     (table_index),
        .cal_data        (cal_data),
        .cal_read_data   (cal_read_data[7*c+6:7*c]),
        .dropped_clear   (dropped_clear[c]),
        .update_busy     (update_busy),
        .early_count     (early_counts[16*c+15:16*c]),
        .late_count      (late_counts[16*c+15:16*c]),
        .dropped_count   (dropped_counts[16*c+15:16*c]),
        .channel_clk     (channel_clk),
        .event_valid     (event_valid),
        .event_bin       (event_bin)
      );

      bank_update #(
        .BIN_BITS (BIN_BITS)
      ) u_update (
        .clk         (clk),
        .channel_clk (channel_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .event_valid (event_valid),
        .event_bin   (event_bin),
        .read_valid  (scan_valid & (scan_chan == c)),
        .read_bin    (scan_bin),
        .sweep       (sweep),
        .sweep_bin   (sweep_bin),
        .read_data   (bank_rdata[16*c+15:16*c]),
        .busy        (update_busy)
      );
    end
  endgenerate

  // readout
  peak_engine #(
    .FILTER_TAPS (FILTER_TAPS),
    .BIN_BITS    (BIN_BITS)
  ) u_engine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .readout_start (readout_start),
    .calib         (frame_calib),
    .shots         (frame_shots),
    .separation    (frame_separation),
    .early_count   (early_counts),
    .weights       (weights),
    .scan_valid    (scan_valid),
    .scan_chan     (scan_chan),
    .scan_bin      (scan_bin),
    .bank_rdata    (bank_rdata),
    .reads_done    (reads_done),
    .frame_done    (frame_done),
    .push          (push),
    .push_data     (push_data),
    .free_words    (free_words)
  );

  result_stream u_results (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .free_words (free_words),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
