// Flow mirror and capture unit, top level
module fmc #(
  parameter int WC_ENTRIES = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic         tap_valid,
  input  logic         tap_sof,
  input  logic         tap_eof,
  input  logic [255:0] tap_data,
  input  logic [4:0]   tap_empty,
  input  logic [1:0]   tap_port,
  input  logic         tap_error,

  output logic         vrd_valid,
  output logic [15:0]  vrd_data,

  output logic         mir_valid,
  input  logic         mir_ready,
  output logic         mir_sof,
  output logic         mir_eof,
  output logic [255:0] mir_data,
  output logic [4:0]   mir_empty,

  input  logic [63:0]  tod_ns,

  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic         ring_in_last,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic         ring_out_last,
  output logic [63:0]  ring_out_data,

  output logic         drn_tvalid,
  input  logic         drn_tready,
  output logic [127:0] drn_tdata,
  output logic [15:0]  drn_tkeep,
  output logic         drn_tlast,

  input  logic         scan_en,
  // Chains are stitched after placement, so the RTL leaves these open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_mode,
  input  logic [17:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [17:0]  scan_out
);

  // Resets
  logic         rst;
  logic         mgmt_rst;
  logic         core_fifo_rst;
  logic         mgmt_fifo_rst;

  // Tap
  logic         beat_valid;
  logic         beat_sof;
  logic         beat_eof;
  logic [255:0] beat_data;
  logic [4:0]   beat_empty;
  logic         beat_error;
  logic [1:0]   beat_port;
  logic [63:0]  beat_tod;
  logic         frame_seen;
  logic         frame_end;
  logic [11:0]  frame_bytes;

  // Lookup
  logic         lookup_start;
  logic [31:0]  flow_hash;
  logic [7:0]   exchange_index;
  logic         hdr_valid;
  logic [47:0]  hdr_flow_key;
  logic [63:0]  hdr_exchange_key;
  logic [15:0]  hdr_lun;
  logic         hdr_command;
  logic         hdr_status;
  logic         hdr_follower;
  logic         em_hit;
  logic [6:0]   em_rule;
  logic         wc_hit;
  logic [6:0]   wc_rule;
  logic [63:0]  action_entry;
  logic         lookup_hit;
  logic [1:0]   lookup_source;
  logic [6:0]   lookup_rule;
  logic         tracker_insert;
  logic         tracker_delete;
  logic         lun_out_of_range;
  logic         event_valid;
  logic [127:0] event_data;
  logic         policer_frame;
  logic         policer_check;
  logic [4:0]   policer_index;
  logic         policer_nonconforming;
  logic         policed;

  // Frame descriptor
  logic         desc_valid;
  logic [15:0]  desc_verdict;
  logic [1:0]   desc_dest;
  logic [6:0]   desc_trunc;
  logic [1:0]   desc_port;
  logic [63:0]  desc_tod;
  logic [31:0]  desc_frame_number;

  // Delay line
  logic         delayed_valid;
  logic         delayed_sof;
  logic         delayed_eof;
  logic [255:0] delayed_data;
  logic [4:0]   delayed_empty;
  logic         delayed_error;

  // Capture ring
  logic         capture_valid;
  logic         capture_first;
  logic [255:0] capture_data;
  logic [127:0] capture_stamp;
  logic         capture_close_valid;
  logic         capture_close_ready;
  logic [63:0]  capture_close_header;
  logic [10:0]  capture_free;
  logic [9:0]   capture_write_pointer;
  logic [9:0]   capture_read_pointer;
  logic         captured;
  logic         capture_drop;
  logic         record_valid;
  logic         record_ready;
  logic [255:0] record_data;
  logic         record_first;
  logic         record_last;
  logic         record_rewind;
  logic         record_done;

  // Mirror
  logic         pair_valid;
  logic         pair_ready;
  logic [255:0] pair_even;
  logic [255:0] pair_odd;
  logic         pair_last;
  logic         pair_last_odd;
  logic [4:0]   pair_empty;
  logic [6:0]   mirror_free_pairs;
  logic         mirrored;
  logic         mirror_drop;

  // Configuration
  logic         command_valid;
  logic [84:0]  command_data;
  logic         command_ready;
  logic         cfg_valid;
  logic         cfg_write;
  logic [19:0]  cfg_address;
  logic [63:0]  cfg_write_data;
  logic         em_cfg_done;
  logic [63:0]  em_cfg_read_data;
  logic         xt_cfg_done;
  logic [63:0]  xt_cfg_read_data;
  logic         act_cfg_done;
  logic [63:0]  act_cfg_read_data;
  logic         wc_cfg_done;
  logic [63:0]  wc_cfg_read_data;
  logic         pol_cfg_done;
  logic [63:0]  pol_cfg_read_data;
  logic         control_capture;
  logic         control_mirror;
  logic         control_insert;
  logic         control_events;
  logic [15:0]  age_period;

  // Drain
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic         rsp_ready;
  logic         event_drop;
  logic         drain_restart;
  logic         credit_return;

  assign scan_out = 18'd0;

  fmc_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .rst           (rst),
    .mgmt_rst      (mgmt_rst),
    .core_fifo_rst (core_fifo_rst),
    .mgmt_fifo_rst (mgmt_fifo_rst)
  );

  fmc_tap u_tap (
    .clk         (clk),
    .rst         (rst),
    .tap_valid   (tap_valid),
    .tap_sof     (tap_sof),
    .tap_eof     (tap_eof),
    .tap_data    (tap_data),
    .tap_empty   (tap_empty),
    .tap_port    (tap_port),
    .tap_error   (tap_error),
    .tod_ns      (tod_ns),
    .beat_valid  (beat_valid),
    .beat_sof    (beat_sof),
    .beat_eof    (beat_eof),
    .beat_data   (beat_data),
    .beat_empty  (beat_empty),
    .beat_error  (beat_error),
    .beat_port   (beat_port),
    .beat_tod    (beat_tod),
    .frame_seen  (frame_seen),
    .frame_end   (frame_end),
    .frame_bytes (frame_bytes)
  );

  fmc_hdr u_hdr (
    .clk              (clk),
    .rst              (rst),
    .beat_valid       (beat_valid),
    .beat_sof         (beat_sof),
    .beat_data        (beat_data),
    .lookup_start     (lookup_start),
    .flow_hash        (flow_hash),
    .exchange_index   (exchange_index),
    .hdr_valid        (hdr_valid),
    .hdr_flow_key     (hdr_flow_key),
    .hdr_exchange_key (hdr_exchange_key),
    .hdr_lun          (hdr_lun),
    .hdr_command      (hdr_command),
    .hdr_status       (hdr_status),
    .hdr_follower     (hdr_follower)
  );

  fmc_em u_em (
    .clk              (clk),
    .rst              (rst),
    .lookup_start     (lookup_start),
    .flow_hash        (flow_hash),
    .hdr_flow_key     (hdr_flow_key),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_write_data   (cfg_write_data),
    .em_hit           (em_hit),
    .em_rule          (em_rule),
    .em_cfg_done      (em_cfg_done),
    .em_cfg_read_data (em_cfg_read_data)
  );

  fmc_xt u_xt (
    .clk              (clk),
    .rst              (rst),
    .lookup_start     (lookup_start),
    .exchange_index   (exchange_index),
    .hdr_valid        (hdr_valid),
    .hdr_exchange_key (hdr_exchange_key),
    .hdr_lun          (hdr_lun),
    .hdr_command      (hdr_command),
    .hdr_status       (hdr_status),
    .hdr_follower     (hdr_follower),
    .em_hit           (em_hit),
    .em_rule          (em_rule),
    .wc_hit           (wc_hit),
    .wc_rule          (wc_rule),
    .action_entry     (action_entry),
    .control_insert   (control_insert),
    .control_events   (control_events),
    .age_period       (age_period),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_write_data   (cfg_write_data),
    .lookup_hit       (lookup_hit),
    .lookup_source    (lookup_source),
    .lookup_rule      (lookup_rule),
    .tracker_insert   (tracker_insert),
    .tracker_delete   (tracker_delete),
    .lun_out_of_range (lun_out_of_range),
    .event_valid      (event_valid),
    .event_data       (event_data),
    .xt_cfg_done      (xt_cfg_done),
    .xt_cfg_read_data (xt_cfg_read_data)
  );

  fmc_act u_act (
    .clk               (clk),
    .rst               (rst),
    .hdr_valid         (hdr_valid),
    .hdr_command       (hdr_command),
    .em_hit            (em_hit),
    .em_rule           (em_rule),
    .wc_rule           (wc_rule),
    .lookup_rule       (lookup_rule),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_write_data    (cfg_write_data),
    .action_entry      (action_entry),
    .act_cfg_done      (act_cfg_done),
    .act_cfg_read_data (act_cfg_read_data)
  );

  fmc_wc #(
    .WC_ENTRIES (WC_ENTRIES)
  ) u_wc (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .hdr_valid        (hdr_valid),
    .hdr_flow_key     (hdr_flow_key),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_write_data   (cfg_write_data),
    .wc_hit           (wc_hit),
    .wc_rule          (wc_rule),
    .wc_cfg_done      (wc_cfg_done),
    .wc_cfg_read_data (wc_cfg_read_data)
  );

  fmc_pol u_pol (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .policer_frame         (policer_frame),
    .policer_check         (policer_check),
    .policer_index         (policer_index),
    .frame_end             (frame_end),
    .frame_bytes           (frame_bytes),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_address           (cfg_address),
    .cfg_write_data        (cfg_write_data),
    .policer_nonconforming (policer_nonconforming),
    .policed               (policed),
    .pol_cfg_done          (pol_cfg_done),
    .pol_cfg_read_data     (pol_cfg_read_data)
  );

  fmc_vrd u_vrd (
    .clk                   (clk),
    .rst                   (rst),
    .beat_valid            (beat_valid),
    .beat_sof              (beat_sof),
    .beat_port             (beat_port),
    .beat_tod              (beat_tod),
    .hdr_valid             (hdr_valid),
    .hdr_command           (hdr_command),
    .lookup_hit            (lookup_hit),
    .lookup_source         (lookup_source),
    .lookup_rule           (lookup_rule),
    .action_entry          (action_entry),
    .tracker_insert        (tracker_insert),
    .tracker_delete        (tracker_delete),
    .lun_out_of_range      (lun_out_of_range),
    .policer_nonconforming (policer_nonconforming),
    .policer_frame         (policer_frame),
    .policer_check         (policer_check),
    .policer_index         (policer_index),
    .vrd_valid             (vrd_valid),
    .vrd_data              (vrd_data),
    .desc_valid            (desc_valid),
    .desc_verdict          (desc_verdict),
    .desc_dest             (desc_dest),
    .desc_trunc            (desc_trunc),
    .desc_port             (desc_port),
    .desc_tod              (desc_tod),
    .desc_frame_number     (desc_frame_number)
  );

  fmc_dly u_dly (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_sof      (beat_sof),
    .beat_eof      (beat_eof),
    .beat_data     (beat_data),
    .beat_empty    (beat_empty),
    .beat_error    (beat_error),
    .delayed_valid (delayed_valid),
    .delayed_sof   (delayed_sof),
    .delayed_eof   (delayed_eof),
    .delayed_data  (delayed_data),
    .delayed_empty (delayed_empty),
    .delayed_error (delayed_error)
  );

  fmc_fmt u_fmt (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .delayed_valid        (delayed_valid),
    .delayed_sof          (delayed_sof),
    .delayed_eof          (delayed_eof),
    .delayed_data         (delayed_data),
    .delayed_empty        (delayed_empty),
    .delayed_error        (delayed_error),
    .desc_valid           (desc_valid),
    .desc_verdict         (desc_verdict),
    .desc_dest            (desc_dest),
    .desc_trunc           (desc_trunc),
    .desc_port            (desc_port),
    .desc_tod             (desc_tod),
    .desc_frame_number    (desc_frame_number),
    .control_capture      (control_capture),
    .control_mirror       (control_mirror),
    .capture_valid        (capture_valid),
    .capture_first        (capture_first),
    .capture_data         (capture_data),
    .capture_stamp        (capture_stamp),
    .capture_close_valid  (capture_close_valid),
    .capture_close_ready  (capture_close_ready),
    .capture_close_header (capture_close_header),
    .capture_free         (capture_free),
    .pair_valid           (pair_valid),
    .pair_ready           (pair_ready),
    .pair_even            (pair_even),
    .pair_odd             (pair_odd),
    .pair_last            (pair_last),
    .pair_last_odd        (pair_last_odd),
    .pair_empty           (pair_empty),
    .mirror_free_pairs    (mirror_free_pairs),
    .captured             (captured),
    .capture_drop         (capture_drop),
    .mirrored             (mirrored),
    .mirror_drop          (mirror_drop)
  );

  fmc_cap u_cap (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .capture_valid         (capture_valid),
    .capture_first         (capture_first),
    .capture_data          (capture_data),
    .capture_stamp         (capture_stamp),
    .capture_close_valid   (capture_close_valid),
    .capture_close_ready   (capture_close_ready),
    .capture_close_header  (capture_close_header),
    .capture_free          (capture_free),
    .capture_write_pointer (capture_write_pointer),
    .capture_read_pointer  (capture_read_pointer),
    .read_valid            (record_valid),
    .read_ready            (record_ready),
    .read_data             (record_data),
    .read_first            (record_first),
    .read_last             (record_last),
    .rewind                (record_rewind),
    .record_done           (record_done)
  );

  fmc_mir u_mir (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_even         (pair_even),
    .pair_odd          (pair_odd),
    .pair_last         (pair_last),
    .pair_last_odd     (pair_last_odd),
    .pair_empty        (pair_empty),
    .mirror_free_pairs (mirror_free_pairs),
    .mir_valid         (mir_valid),
    .mir_ready         (mir_ready),
    .mir_sof           (mir_sof),
    .mir_eof           (mir_eof),
    .mir_data          (mir_data),
    .mir_empty         (mir_empty)
  );

  fmc_ring u_ring (
    .scan_en        (scan_en),
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst       (mgmt_rst),
    .mgmt_fifo_rst  (mgmt_fifo_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_last   (ring_in_last),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_last  (ring_out_last),
    .ring_out_data  (ring_out_data),
    .credit_return  (credit_return),
    .clk            (clk),
    .core_fifo_rst  (core_fifo_rst),
    .command_valid  (command_valid),
    .command_data   (command_data),
    .command_ready  (command_ready)
  );

  fmc_cfg #(
    .WC_ENTRIES (WC_ENTRIES)
  ) u_cfg (
    .clk                   (clk),
    .rst                   (rst),
    .core_fifo_rst         (core_fifo_rst),
    .command_valid         (command_valid),
    .command_data          (command_data),
    .command_ready         (command_ready),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_address           (cfg_address),
    .cfg_write_data        (cfg_write_data),
    .em_cfg_done           (em_cfg_done),
    .em_cfg_read_data      (em_cfg_read_data),
    .xt_cfg_done           (xt_cfg_done),
    .xt_cfg_read_data      (xt_cfg_read_data),
    .act_cfg_done          (act_cfg_done),
    .act_cfg_read_data     (act_cfg_read_data),
    .wc_cfg_done           (wc_cfg_done),
    .wc_cfg_read_data      (wc_cfg_read_data),
    .pol_cfg_done          (pol_cfg_done),
    .pol_cfg_read_data     (pol_cfg_read_data),
    .rsp_valid             (rsp_valid),
    .rsp_data              (rsp_data),
    .rsp_ready             (rsp_ready),
    .control_capture       (control_capture),
    .control_mirror        (control_mirror),
    .control_insert        (control_insert),
    .control_events        (control_events),
    .age_period            (age_period),
    .frame_seen            (frame_seen),
    .captured              (captured),
    .capture_drop          (capture_drop),
    .mirrored              (mirrored),
    .mirror_drop           (mirror_drop),
    .policed               (policed),
    .event_drop            (event_drop),
    .drain_restart         (drain_restart),
    .capture_write_pointer (capture_write_pointer),
    .capture_read_pointer  (capture_read_pointer),
    .capture_free          (capture_free)
  );

  fmc_drn u_drn (
    .scan_en       (scan_en),
    .clk           (clk),
    .rst           (rst),
    .core_fifo_rst (core_fifo_rst),
    .read_valid    (record_valid),
    .read_ready    (record_ready),
    .read_data     (record_data),
    .read_first    (record_first),
    .read_last     (record_last),
    .rewind        (record_rewind),
    .record_done   (record_done),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_ready     (rsp_ready),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .event_drop    (event_drop),
    .drain_restart (drain_restart),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst      (mgmt_rst),
    .mgmt_fifo_rst (mgmt_fifo_rst),
    .drn_tvalid    (drn_tvalid),
    .drn_tready    (drn_tready),
    .drn_tdata     (drn_tdata),
    .drn_tkeep     (drn_tkeep),
    .drn_tlast     (drn_tlast),
    .credit_return (credit_return)
  );

endmodule
