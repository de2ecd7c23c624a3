// Microburst detector of one packet pipe.
// Occupancy rows of the 128 egress queues pass threshold lanes with hysteresis, and the first
// eligible rising crossing after an arm triggers a window of up to 128 sweeps in the sample ring.
// Descriptors of the triggered queue feed a count sketch, a top-contributor table and a flow log,
// and the frozen window goes out as one frame on the export stream. Registers sit in clk_core
// behind an AHB-Lite slave on clk_fab.
module mbd
  import mbd_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,

  input  logic         occ_valid,
  input  logic [2:0]   occ_row,
  input  logic [255:0] occ_data,

  input  logic         dsc_valid,
  input  logic [31:0]  dsc_hash,
  input  logic [6:0]   dsc_queue,
  input  logic [13:0]  dsc_len,

  output logic         exp_valid,
  output logic         exp_last,
  output logic [63:0]  exp_data,
  input  logic         exp_ready,

  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Resets
  logic core_reset_sync_n;
  logic core_reset_fab_sync_n;
  logic fab_reset_sync_n;
  logic core_reset;
  logic core_reset_seen;
  logic fab_reset;
  logic fab_reset_seen;

  // Row path
  logic [2:0]   stage1_row;
  logic         stage3_valid;
  logic [2:0]   stage3_row;
  logic [255:0] stage3_data;
  logic         stage4_valid;
  logic [2:0]   stage4_row;
  logic [15:0]  row_hysteresis;
  logic [15:0]  row_hysteresis_next;
  logic [15:0]  crossing;
  logic         crossing_any;

  // Configuration and commands
  logic [383:0] cfg_map;
  logic [127:0] cfg_rise;
  logic [127:0] cfg_fall;
  logic [7:0]   cfg_enable;
  logic [5:0]   cfg_decim;
  logic [6:0]   cfg_post;
  logic         cmd_arm;
  logic         cmd_disarm;

  // Window
  logic [2:0]   state;
  logic         started;
  logic         clear_valid;
  logic [6:0]   clear_addr;
  logic [6:0]   trig_queue;
  logic [2:0]   trig_row;
  logic [6:0]   trig_slot;
  logic [7:0]   trig_mask;
  logic         ev_trigger;
  logic         ev_frozen;
  logic         ev_done;
  logic [5:0]   window_decim;
  logic [6:0]   window_post;
  logic         arm;
  logic         in_window;
  logic         grant;
  logic         window_next;
  logic         armed_next;
  logic         sample_closed;
  logic         trigger_closed;
  logic [7:0]   closed_mask;
  logic [6:0]   sample_pointer;
  logic [7:0]   valid_samples;

  // Export reads
  logic         ring_read_valid;
  logic [9:0]   ring_read_address;
  logic [1:0]   ring_read_slice;
  logic [63:0]  ring_read_data;
  logic [TABLE_INDEX_WIDTH-1:0] table_rd_index;
  logic [63:0]  table_rd_data;
  logic         log_rd_en;
  logic [8:0]   log_rd_addr;
  logic [63:0]  log_rd_data;

  // Descriptor path
  logic         count_valid;
  logic [31:0]  count_hash;
  logic [13:0]  count_length;
  logic [31:0]  count_index;
  logic [31:0]  lookup_hash;
  logic         estimate_valid;
  logic [31:0]  estimate_hash;
  logic [31:0]  estimate;
  logic [9:0]   log_count;
  logic [15:0]  dropped_count;
  logic         log_overflow;

  // Register requests
  logic         perform;
  logic [11:2]  request_address;
  logic         request_write;
  logic [31:0]  request_data;
  logic [31:0]  read_data;
  logic         irq_core;

  // Scan insertion connects the chains
  assign scan_out = '0;

  // Reset synchronizers, bypassed in test mode
  mbd_sync u_core_reset_sync (
    .clk      (clk_core),
    .data_in  (rst_core_n),
    .data_out (core_reset_sync_n)
  );

  mbd_sync u_core_reset_fab_sync (
    .clk      (clk_fab),
    .data_in  (rst_core_n),
    .data_out (core_reset_fab_sync_n)
  );

  mbd_sync u_fab_reset_sync (
    .clk      (clk_core),
    .data_in  (ahb_hresetn),
    .data_out (fab_reset_sync_n)
  );

  assign core_reset = test_mode ? !rst_core_n : !core_reset_sync_n;
  assign core_reset_seen = test_mode ? !rst_core_n : !core_reset_fab_sync_n;
  assign fab_reset = !ahb_hresetn;
  assign fab_reset_seen = test_mode ? !ahb_hresetn : !fab_reset_sync_n;

  // Row path
  mbd_ingest u_ingest (
    .clk          (clk_core),
    .reset        (core_reset),
    .occ_valid    (occ_valid),
    .occ_row      (occ_row),
    .occ_data     (occ_data),
    .stage1_row   (stage1_row),
    .stage3_valid (stage3_valid),
    .stage3_row   (stage3_row),
    .stage3_data  (stage3_data),
    .stage4_valid (stage4_valid),
    .stage4_row   (stage4_row)
  );

  mbd_lanes u_lanes (
    .clk                 (clk_core),
    .reset               (core_reset),
    .stage1_row          (stage1_row),
    .stage3_valid        (stage3_valid),
    .stage3_data         (stage3_data),
    .cfg_map             (cfg_map),
    .cfg_rise            (cfg_rise),
    .cfg_fall            (cfg_fall),
    .cfg_enable          (cfg_enable),
    .row_hysteresis      (row_hysteresis),
    .row_hysteresis_next (row_hysteresis_next),
    .crossing            (crossing),
    .crossing_any        (crossing_any)
  );

  mbd_hysteresis u_hysteresis (
    .clk                 (clk_core),
    .reset               (core_reset),
    .stage3_valid        (stage3_valid),
    .stage3_row          (stage3_row),
    .row_hysteresis_next (row_hysteresis_next),
    .row_hysteresis      (row_hysteresis)
  );

  mbd_trigger u_trigger (
    .clk            (clk_core),
    .reset          (core_reset),
    .cmd_arm        (cmd_arm),
    .cmd_disarm     (cmd_disarm),
    .cfg_decim      (cfg_decim),
    .cfg_post       (cfg_post),
    .stage4_valid   (stage4_valid),
    .stage4_row     (stage4_row),
    .crossing       (crossing),
    .crossing_any   (crossing_any),
    .sample_closed  (sample_closed),
    .trigger_closed (trigger_closed),
    .closed_mask    (closed_mask),
    .sample_pointer (sample_pointer),
    .ev_done        (ev_done),
    .state          (state),
    .started        (started),
    .clear_valid    (clear_valid),
    .clear_addr     (clear_addr),
    .trig_queue     (trig_queue),
    .trig_row       (trig_row),
    .trig_slot      (trig_slot),
    .trig_mask      (trig_mask),
    .ev_trigger     (ev_trigger),
    .ev_frozen      (ev_frozen),
    .window_decim   (window_decim),
    .window_post    (window_post),
    .arm            (arm),
    .in_window      (in_window),
    .grant          (grant),
    .window_next    (window_next),
    .armed_next     (armed_next)
  );

  mbd_ring u_ring (
    .clk               (clk_core),
    .reset             (core_reset),
    .stage3_valid      (stage3_valid),
    .stage3_row        (stage3_row),
    .stage3_data       (stage3_data),
    .stage4_row        (stage4_row),
    .arm               (arm),
    .in_window         (in_window),
    .grant             (grant),
    .window_next       (window_next),
    .armed_next        (armed_next),
    .window_decim      (window_decim),
    .window_post       (window_post),
    .sample_closed     (sample_closed),
    .trigger_closed    (trigger_closed),
    .closed_mask       (closed_mask),
    .sample_pointer    (sample_pointer),
    .valid_samples     (valid_samples),
    .ring_read_valid   (ring_read_valid),
    .ring_read_address (ring_read_address),
    .ring_read_slice   (ring_read_slice),
    .ring_read_data    (ring_read_data)
  );

  // Descriptor path
  mbd_dsc u_dsc (
    .clk          (clk_core),
    .reset        (core_reset),
    .dsc_valid    (dsc_valid),
    .dsc_hash     (dsc_hash),
    .dsc_queue    (dsc_queue),
    .dsc_len      (dsc_len),
    .state        (state),
    .trig_queue   (trig_queue),
    .count_valid  (count_valid),
    .count_hash   (count_hash),
    .count_length (count_length),
    .count_index  (count_index)
  );

  mbd_sketch u_sketch (
    .clk            (clk_core),
    .reset          (core_reset),
    .count_valid    (count_valid),
    .count_hash     (count_hash),
    .count_length   (count_length),
    .count_index    (count_index),
    .clear_valid    (clear_valid),
    .clear_addr     (clear_addr),
    .lookup_hash    (lookup_hash),
    .estimate_valid (estimate_valid),
    .estimate_hash  (estimate_hash),
    .estimate       (estimate)
  );

  mbd_topk u_topk (
    .clk            (clk_core),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .clear_valid    (clear_valid),
    .lookup_hash    (lookup_hash),
    .estimate_valid (estimate_valid),
    .estimate_hash  (estimate_hash),
    .estimate       (estimate),
    .table_rd_index (table_rd_index),
    .table_rd_data  (table_rd_data)
  );

  mbd_flowlog u_flowlog (
    .clk           (clk_core),
    .reset         (core_reset),
    .state         (state),
    .arm           (arm),
    .count_valid   (count_valid),
    .count_hash    (count_hash),
    .count_length  (count_length),
    .log_rd_en     (log_rd_en),
    .log_rd_addr   (log_rd_addr),
    .log_rd_data   (log_rd_data),
    .log_count     (log_count),
    .dropped_count (dropped_count),
    .log_overflow  (log_overflow)
  );

  // Frame
  mbd_export u_export (
    .clk               (clk_core),
    .reset             (core_reset),
    .state             (state),
    .sample_pointer    (sample_pointer),
    .valid_samples     (valid_samples),
    .trig_queue        (trig_queue),
    .trig_row          (trig_row),
    .trig_slot         (trig_slot),
    .trig_mask         (trig_mask),
    .window_decim      (window_decim),
    .window_post       (window_post),
    .log_count         (log_count),
    .ring_read_valid   (ring_read_valid),
    .ring_read_address (ring_read_address),
    .ring_read_slice   (ring_read_slice),
    .ring_read_data    (ring_read_data),
    .table_rd_index    (table_rd_index),
    .table_rd_data     (table_rd_data),
    .log_rd_en         (log_rd_en),
    .log_rd_addr       (log_rd_addr),
    .log_rd_data       (log_rd_data),
    .exp_valid         (exp_valid),
    .exp_last          (exp_last),
    .exp_data          (exp_data),
    .exp_ready         (exp_ready),
    .ev_done           (ev_done)
  );

  // Control
  mbd_ahb u_ahb (
    .clk_fab         (clk_fab),
    .fab_reset       (fab_reset),
    .core_reset_seen (core_reset_seen),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .fab_reset_seen  (fab_reset_seen),
    .perform         (perform),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .read_data       (read_data),
    .irq_core        (irq_core)
  );

  mbd_regs u_regs (
    .clk             (clk_core),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .perform         (perform),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .read_data       (read_data),
    .cfg_map         (cfg_map),
    .cfg_rise        (cfg_rise),
    .cfg_fall        (cfg_fall),
    .cfg_enable      (cfg_enable),
    .cfg_decim       (cfg_decim),
    .cfg_post        (cfg_post),
    .cmd_arm         (cmd_arm),
    .cmd_disarm      (cmd_disarm),
    .state           (state),
    .started         (started),
    .valid_samples   (valid_samples),
    .trig_queue      (trig_queue),
    .trig_row        (trig_row),
    .trig_slot       (trig_slot),
    .trig_mask       (trig_mask),
    .log_count       (log_count),
    .dropped_count   (dropped_count),
    .ev_trigger      (ev_trigger),
    .ev_frozen       (ev_frozen),
    .ev_done         (ev_done),
    .ev_log_overflow (log_overflow),
    .irq_core        (irq_core)
  );

endmodule
