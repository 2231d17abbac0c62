module zenith_sar #(
  parameter int VCC_COUNT = 2
) (
  input  logic                 clk_core,
  input  logic                 clk_fabric,
  input  logic                 clk_utopia_rx,
  input  logic                 clk_utopia_tx,
  input  logic                 clk_netref,
  input  logic                 rst_core_n,
  input  logic                 rst_fabric_n,
  input  logic                 rst_utopia_rx_n,
  input  logic                 rst_utopia_tx_n,
  input  logic                 rst_netref_n,

  input  logic [15:0]          utopia_rx_data,
  input  logic                 utopia_rx_prty,
  input  logic                 utopia_rx_soc,
  input  logic                 utopia_rx_clav,
  output logic                 utopia_rx_enb_n,
  output logic [4:0]           utopia_rx_addr,

  output logic [15:0]          utopia_tx_data,
  output logic                 utopia_tx_prty,
  output logic                 utopia_tx_soc,
  output logic                 utopia_tx_enb_n,
  output logic [4:0]           utopia_tx_addr,
  input  logic                 utopia_tx_clav,

  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [11:0]          scan_in,
  output logic [11:0]          scan_out,

  output logic                 voice_rx_valid,
  output logic [31:0]          voice_rx_data,
  output logic                 voice_rx_last,
  input  logic                 voice_rx_ready,

  input  logic                 voice_tx_valid,
  input  logic [31:0]          voice_tx_data,
  input  logic                 voice_tx_last,
  output logic                 voice_tx_ready,
  output logic [VCC_COUNT-1:0] voice_tx_room,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_irq
);

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // clocks and resets
  logic [3:0]  core_rst_n_region;
  logic        fabric_rst_n;
  logic        utopia_rx_rst_n;
  logic        utopia_tx_rst_n;
  logic        utopia_rx_flush;
  logic        utopia_tx_flush;
  logic        playout_tick;

  // receive events
  logic        rx_event_valid;
  logic        rx_event_ready;
  logic [1:0]  rx_event_kind;
  logic [1:0]  rx_event_vcc;
  logic [7:0]  rx_event_cid;
  logic [5:0]  rx_event_li;
  logic [4:0]  rx_event_uui;
  logic [31:0] rx_event_data;
  logic [2:0]  rx_event_count;
  logic        rx_event_last;

  // configuration, status and counters
  logic [VCC_COUNT-1:0]       cfg_vcc_enable;
  logic [VCC_COUNT-1:0][1:0]  cfg_vcc_phy;
  logic [VCC_COUNT-1:0][7:0]  cfg_vcc_vpi;
  logic [VCC_COUNT-1:0][15:0] cfg_vcc_vci;
  logic [15:0] cfg_cu_timer;
  logic [3:0]  cfg_lock_threshold;
  logic        cfg_rx_enable;
  logic [15:0] count_event;
  logic [3:0]  rx_fifo_cells;
  logic [3:0]  tx_fifo_cells;

  // table access
  logic        table_request;
  logic        table_write;
  logic        table_select;
  logic [7:0]  table_index;
  logic [63:0] table_write_data;
  logic        table_ack;
  logic [63:0] table_read_data;
  logic        table_init_busy;

  // receive front
  logic        rx_fifo_wr_enable;
  logic [4:0]  rx_fifo_wr_word;
  logic [15:0] rx_fifo_wr_data;
  logic        rx_fifo_wr_commit;
  logic [3:0]  rx_fifo_wr_cells;
  logic        rx_fifo_rd_enable;
  logic [4:0]  rx_fifo_rd_word;
  logic [15:0] rx_fifo_rd_data;
  logic        rx_fifo_rd_release;
  logic        rx_fifo_rd_empty;
  logic [3:0]  rx_fifo_rd_cells;
  logic        rx_port_cell_active;

  utopia_rx_port u_utopia_rx_port (
    .clk             (clk_utopia_rx),
    .rst_n           (utopia_rx_rst_n),
    .scan_en         (scan_en),
    .utopia_rx_data  (utopia_rx_data),
    .utopia_rx_prty  (utopia_rx_prty),
    .utopia_rx_soc   (utopia_rx_soc),
    .utopia_rx_clav  (utopia_rx_clav),
    .utopia_rx_enb_n (utopia_rx_enb_n),
    .utopia_rx_addr  (utopia_rx_addr),
    .fifo_wr_enable  (rx_fifo_wr_enable),
    .fifo_wr_word    (rx_fifo_wr_word),
    .fifo_wr_data    (rx_fifo_wr_data),
    .fifo_wr_commit  (rx_fifo_wr_commit),
    .fifo_wr_cells   (rx_fifo_wr_cells),
    .cell_active     (rx_port_cell_active)
  );

  cell_fifo #(
    .QUEUES    (1),
    .SLOT_BITS (3)
  ) u_rx_fifo (
    .wr_clk     (clk_utopia_rx),
    .wr_rst_n   (utopia_rx_rst_n),
    .wr_flush   (1'b0),
    .wr_queue   (1'b0),
    .wr_enable  (rx_fifo_wr_enable),
    .wr_word    (rx_fifo_wr_word),
    .wr_data    (rx_fifo_wr_data),
    .wr_commit  (rx_fifo_wr_commit),
    .wr_full    (),
    .wr_cells   (rx_fifo_wr_cells),
    .rd_clk     (clk_core),
    .rd_rst_n   (core_rst_n_region[0]),
    .scan_en    (scan_en),
    .rd_flush   (utopia_rx_flush),
    .rd_queue   (1'b0),
    .rd_enable  (rx_fifo_rd_enable),
    .rd_word    (rx_fifo_rd_word),
    .rd_data    (rx_fifo_rd_data),
    .rd_release (rx_fifo_rd_release),
    .rd_empty   (rx_fifo_rd_empty),
    .rd_cells   (rx_fifo_rd_cells)
  );

  cps_parser #(
    .VCC_COUNT (VCC_COUNT)
  ) u_cps_parser (
    .clk                      (clk_core),
    .rst_n                    (core_rst_n_region[0]),
    .scan_en                  (scan_en),
    .cfg_vcc_enable           (cfg_vcc_enable),
    .cfg_vcc_phy              (cfg_vcc_phy),
    .cfg_vcc_vpi              (cfg_vcc_vpi),
    .cfg_vcc_vci              (cfg_vcc_vci),
    .cfg_rx_enable            (cfg_rx_enable),
    .table_init_busy          (table_init_busy),
    .utopia_rx_flush          (utopia_rx_flush),
    .port_cell_active         (rx_port_cell_active),
    .fifo_rd_enable           (rx_fifo_rd_enable),
    .fifo_rd_word             (rx_fifo_rd_word),
    .fifo_rd_data             (rx_fifo_rd_data),
    .fifo_rd_release          (rx_fifo_rd_release),
    .fifo_rd_empty            (rx_fifo_rd_empty),
    .fifo_rd_cells            (rx_fifo_rd_cells),
    .rx_fifo_cells            (rx_fifo_cells),
    .rx_event_valid           (rx_event_valid),
    .rx_event_ready           (rx_event_ready),
    .rx_event_kind            (rx_event_kind),
    .rx_event_vcc             (rx_event_vcc),
    .rx_event_cid             (rx_event_cid),
    .rx_event_li              (rx_event_li),
    .rx_event_uui             (rx_event_uui),
    .rx_event_data            (rx_event_data),
    .rx_event_count           (rx_event_count),
    .rx_event_last            (rx_event_last),
    .count_rx_cells           (count_event[0]),
    .count_rx_cells_bad       (count_event[1]),
    .count_rx_sequence_errors (count_event[2]),
    .count_rx_hec_errors      (count_event[3]),
    .count_rx_cells_flushed   (count_event[12])
  );

  // playout
  logic             completion_at_p4;
  logic             lookup_valid;
  logic [1:0]       lookup_kind;
  logic [1:0]       lookup_vcc;
  logic [31:0]      lookup_word;
  logic [2:0]       lookup_count;
  logic             lookup_last;
  logic             lookup_read;
  logic [5:0]       lookup_channel;
  logic             cid_table_ack;
  logic [31:0]      cid_table_read_data;
  logic             context_table_ack;
  logic [63:0]      context_table_read_data;
  logic             completion_valid;
  logic [5:0]       completion_channel;
  logic [7:0]       completion_bytes;
  logic [63:0]      completion_data;
  logic             completion_override;
  logic [5:0]       completion_next_channel;
  logic             scheduler_read;
  logic [5:0]       scheduler_read_channel;
  logic             scheduler_read_grant;
  logic             scheduler_write;
  logic [5:0]       scheduler_write_channel;
  logic             scheduler_write_release;
  logic [63:0]      scheduler_write_data;
  logic [1:0]       scheduler_write_used;
  logic             view_valid;
  logic [1:0]       view_source;
  logic [5:0]       view_channel;
  logic [63:0]      view_data;
  logic             grant_valid;
  logic [5:0]       grant_channel;
  logic             grant_playout_valid;
  logic [3:0]       grant_playout;
  logic             grant_table;
  logic [5:0]       query_channel;
  logic [3:0]       claim_mask;
  logic             relock_pending;
  logic             unlock_pending;
  logic             cancel_valid;
  logic [5:0]       cancel_channel;
  logic [1:0]       cancel_slot;
  logic             release_head_valid;
  logic [5:0]       release_head_channel;
  logic [1:0]       release_head_slot;
  logic [5:0]       release_head_li;
  logic [3:0]       release_head_uui;
  logic             release_pop;
  logic [7:0]       release_valid;
  logic [7:0][5:0]  release_channel;
  logic [7:0][1:0]  release_slot;
  logic             reader_valid;
  logic [5:0]       reader_channel;
  logic [1:0]       reader_slot;
  logic             reader_done;
  logic [5:0]       header_channel;
  logic [1:0]       header_slot;
  logic             header_queued;
  logic             header_write_queued;
  logic [2:0]       ring_write_reserve;
  logic [2:0]       ring_write_enable;
  logic [2:0][8:0]  ring_write_address;
  logic [2:0][63:0] ring_write_data;
  logic [2:0][7:0]  ring_write_bytes;
  logic             ring_read_valid;
  logic [2:0]       ring_read_bank;
  logic [8:0]       ring_read_address;
  logic             ring_read_grant;
  logic [63:0]      ring_read_data;

  cid_lookup #(
    .VCC_COUNT (VCC_COUNT)
  ) u_cid_lookup (
    .clk                 (clk_core),
    .rst_n               (core_rst_n_region[1]),
    .scan_en             (scan_en),
    .rx_event_valid      (rx_event_valid),
    .rx_event_ready      (rx_event_ready),
    .rx_event_kind       (rx_event_kind),
    .rx_event_vcc        (rx_event_vcc),
    .rx_event_cid        (rx_event_cid),
    .rx_event_li         (rx_event_li),
    .rx_event_uui        (rx_event_uui),
    .rx_event_data       (rx_event_data),
    .rx_event_count      (rx_event_count),
    .rx_event_last       (rx_event_last),
    .completion_at_p4    (completion_at_p4),
    .lookup_valid        (lookup_valid),
    .lookup_kind         (lookup_kind),
    .lookup_vcc          (lookup_vcc),
    .lookup_word         (lookup_word),
    .lookup_count        (lookup_count),
    .lookup_last         (lookup_last),
    .lookup_read         (lookup_read),
    .lookup_channel      (lookup_channel),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_select        (table_select),
    .table_index         (table_index),
    .table_write_data    (table_write_data[31:0]),
    .cid_table_ack       (cid_table_ack),
    .cid_table_read_data (cid_table_read_data),
    .table_init_busy     (table_init_busy)
  );

  channel_context u_channel_context (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n_region[1]),
    .scan_en                 (scan_en),
    .table_init_busy         (table_init_busy),
    .table_request           (table_request),
    .table_write             (table_write),
    .table_select            (table_select),
    .table_index             (table_index[5:0]),
    .table_write_enable      (table_write_data[63]),
    .table_write_period      (table_write_data[57:50]),
    .context_table_ack       (context_table_ack),
    .context_table_read_data (context_table_read_data),
    .lookup_read             (lookup_read),
    .lookup_channel          (lookup_channel),
    .completion_valid        (completion_valid),
    .completion_channel      (completion_channel),
    .completion_bytes        (completion_bytes),
    .completion_data         (completion_data),
    .completion_override     (completion_override),
    .completion_next_channel (completion_next_channel),
    .scheduler_read          (scheduler_read),
    .scheduler_read_channel  (scheduler_read_channel),
    .scheduler_read_grant    (scheduler_read_grant),
    .scheduler_write         (scheduler_write),
    .scheduler_write_channel (scheduler_write_channel),
    .scheduler_write_release (scheduler_write_release),
    .scheduler_write_data    (scheduler_write_data),
    .scheduler_write_used    (scheduler_write_used),
    .header_channel          (header_channel),
    .header_slot             (header_slot),
    .header_write_queued     (header_write_queued),
    .view_valid              (view_valid),
    .view_source             (view_source),
    .view_channel            (view_channel),
    .view_data               (view_data),
    .grant_valid             (grant_valid),
    .grant_channel           (grant_channel),
    .grant_playout_valid     (grant_playout_valid),
    .grant_playout           (grant_playout),
    .grant_table             (grant_table)
  );

  playout_writer #(
    .VCC_COUNT (VCC_COUNT)
  ) u_playout_writer (
    .clk                 (clk_core),
    .rst_n               (core_rst_n_region[1]),
    .scan_en             (scan_en),
    .cfg_lock_threshold  (cfg_lock_threshold),
    .lookup_valid        (lookup_valid),
    .lookup_kind         (lookup_kind),
    .lookup_vcc          (lookup_vcc),
    .lookup_word         (lookup_word),
    .lookup_count        (lookup_count),
    .lookup_last         (lookup_last),
    .lookup_read         (lookup_read),
    .lookup_channel      (lookup_channel),
    .completion_at_p4    (completion_at_p4),
    .view_valid          (view_valid),
    .view_source         (view_source),
    .view_data           (view_data),
    .grant_valid         (grant_valid),
    .grant_channel       (grant_channel),
    .grant_playout_valid (grant_playout_valid),
    .grant_playout       (grant_playout),
    .grant_table         (grant_table),
    .completion_valid    (completion_valid),
    .completion_channel  (completion_channel),
    .completion_bytes    (completion_bytes),
    .completion_data     (completion_data),
    .completion_override (completion_override),
    .completion_next_channel (completion_next_channel),
    .query_channel       (query_channel),
    .claim_mask          (claim_mask),
    .relock_pending      (relock_pending),
    .unlock_pending      (unlock_pending),
    .cancel_valid        (cancel_valid),
    .cancel_channel      (cancel_channel),
    .cancel_slot         (cancel_slot),
    .header_channel      (header_channel),
    .header_slot         (header_slot),
    .header_queued       (header_queued),
    .header_write_queued (header_write_queued),
    .release_valid       (release_valid),
    .release_channel     (release_channel),
    .release_slot        (release_slot),
    .reader_valid        (reader_valid),
    .reader_channel      (reader_channel),
    .reader_slot         (reader_slot),
    .ring_write_reserve  (ring_write_reserve),
    .ring_write_enable   (ring_write_enable),
    .ring_write_address  (ring_write_address),
    .ring_write_data     (ring_write_data),
    .ring_write_bytes    (ring_write_bytes),
    .count_packets       (count_event[4]),
    .count_dropped       (count_event[5]),
    .count_late          (count_event[6])
  );

  playout_scheduler u_playout_scheduler (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n_region[1]),
    .scan_en                 (scan_en),
    .playout_tick            (playout_tick),
    .table_init_busy         (table_init_busy),
    .scheduler_read          (scheduler_read),
    .scheduler_read_channel  (scheduler_read_channel),
    .scheduler_read_grant    (scheduler_read_grant),
    .scheduler_write         (scheduler_write),
    .scheduler_write_channel (scheduler_write_channel),
    .scheduler_write_release (scheduler_write_release),
    .scheduler_write_data    (scheduler_write_data),
    .scheduler_write_used    (scheduler_write_used),
    .view_valid              (view_valid),
    .view_source             (view_source),
    .view_channel            (view_channel),
    .view_data               (view_data),
    .query_channel           (query_channel),
    .claim_mask              (claim_mask),
    .relock_pending          (relock_pending),
    .unlock_pending          (unlock_pending),
    .cancel_valid            (cancel_valid),
    .cancel_channel          (cancel_channel),
    .cancel_slot             (cancel_slot),
    .release_head_valid      (release_head_valid),
    .release_head_channel    (release_head_channel),
    .release_head_slot       (release_head_slot),
    .release_head_li         (release_head_li),
    .release_head_uui        (release_head_uui),
    .release_pop             (release_pop),
    .release_valid           (release_valid),
    .release_channel         (release_channel),
    .release_slot            (release_slot),
    .reader_valid            (reader_valid),
    .reader_channel          (reader_channel),
    .reader_slot             (reader_slot),
    .reader_done             (reader_done),
    .header_channel          (header_channel),
    .header_slot             (header_slot),
    .header_queued           (header_queued)
  );

  playout_reader u_playout_reader (
    .clk                  (clk_core),
    .rst_n                (core_rst_n_region[1]),
    .scan_en              (scan_en),
    .release_head_valid   (release_head_valid),
    .release_head_channel (release_head_channel),
    .release_head_slot    (release_head_slot),
    .release_head_li      (release_head_li),
    .release_head_uui     (release_head_uui),
    .release_pop          (release_pop),
    .reader_valid         (reader_valid),
    .reader_channel       (reader_channel),
    .reader_slot          (reader_slot),
    .reader_done          (reader_done),
    .ring_read_valid      (ring_read_valid),
    .ring_read_bank       (ring_read_bank),
    .ring_read_address    (ring_read_address),
    .ring_read_grant      (ring_read_grant),
    .ring_read_data       (ring_read_data),
    .voice_rx_valid       (voice_rx_valid),
    .voice_rx_last        (voice_rx_last),
    .voice_rx_data        (voice_rx_data),
    .voice_rx_ready       (voice_rx_ready),
    .count_played         (count_event[7])
  );

  playout_ring u_playout_ring (
    .clk           (clk_core),
    .rst_n         (core_rst_n_region[1]),
    .scan_en       (scan_en),
    .write_reserve (ring_write_reserve),
    .write_enable  (ring_write_enable),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .write_bytes   (ring_write_bytes),
    .read_valid    (ring_read_valid),
    .read_bank     (ring_read_bank),
    .read_address  (ring_read_address),
    .read_grant    (ring_read_grant),
    .read_data     (ring_read_data)
  );

  // one table port for both tables, only the addressed table answers
  assign table_ack = cid_table_ack | context_table_ack;
  assign table_read_data = context_table_ack ? context_table_read_data : {32'd0, cid_table_read_data};


  // transmit: pool
  logic                       tx_allocate;
  logic [1:0]                 tx_allocate_vcc;
  logic [5:0]                 tx_free_buffer;
  logic [VCC_COUNT-1:0]       tx_vcc_room;
  logic                       tx_port_request;
  logic                       tx_port_write;
  logic                       tx_port_link;
  logic                       tx_port_release;
  logic [1:0]                 tx_port_vcc;
  logic [5:0]                 tx_port_buffer;
  logic [2:0]                 tx_port_word;
  logic [63:0]                tx_port_data;
  logic [7:0]                 tx_port_bytes;
  logic [5:0]                 tx_port_octets;
  logic                       tx_port_grant;
  logic                       tx_port_blocked;
  logic                       tx_read_request;
  logic [1:0]                 tx_read_vcc;
  logic [1:0]                 tx_next_read_vcc;
  logic [2:0]                 tx_read_word;
  logic                       tx_read_done;
  logic [63:0]                tx_read_data;
  logic [VCC_COUNT-1:0]       tx_queue_valid;
  logic [VCC_COUNT-1:0][5:0]  tx_head_octets;

  // transmit: cell fifo
  logic                       txf_wr_enable;
  logic [1:0]                 txf_wr_queue;
  logic [4:0]                 txf_wr_word;
  logic [15:0]                txf_wr_data;
  logic                       txf_wr_commit;
  logic                       txf_wr_flush;
  logic [3:0]                 txf_wr_full;
  logic [3:0][1:0]            txf_wr_cells;
  logic [1:0]                 txf_rd_queue;
  logic                       txf_rd_enable;
  logic [4:0]                 txf_rd_word;
  logic [15:0]                txf_rd_data;
  logic                       txf_rd_release;
  logic [3:0]                 txf_rd_empty;

  voice_tx_port #(
    .VCC_COUNT (VCC_COUNT)
  ) u_voice_tx_port (
    .clk             (clk_core),
    .rst_n           (core_rst_n_region[2]),
    .scan_en         (scan_en),
    .voice_tx_valid  (voice_tx_valid),
    .voice_tx_data   (voice_tx_data),
    .voice_tx_last   (voice_tx_last),
    .voice_tx_ready  (voice_tx_ready),
    .voice_tx_room   (voice_tx_room),
    .table_init_busy (table_init_busy),
    .cfg_vcc_enable  (cfg_vcc_enable),
    .allocate        (tx_allocate),
    .allocate_vcc    (tx_allocate_vcc),
    .free_buffer     (tx_free_buffer),
    .vcc_room        (tx_vcc_room),
    .port_request    (tx_port_request),
    .port_write      (tx_port_write),
    .port_link       (tx_port_link),
    .port_release    (tx_port_release),
    .port_vcc        (tx_port_vcc),
    .port_buffer     (tx_port_buffer),
    .port_word       (tx_port_word),
    .port_data       (tx_port_data),
    .port_bytes      (tx_port_bytes),
    .port_octets     (tx_port_octets),
    .port_grant      (tx_port_grant),
    .packet_queued   (count_event[8]),
    .packet_dropped  (count_event[9])
  );

  tx_buffer_pool #(
    .VCC_COUNT (VCC_COUNT)
  ) u_tx_buffer_pool (
    .clk           (clk_core),
    .rst_n         (core_rst_n_region[2]),
    .scan_en       (scan_en),
    .allocate      (tx_allocate),
    .allocate_vcc  (tx_allocate_vcc),
    .free_buffer   (tx_free_buffer),
    .vcc_room      (tx_vcc_room),
    .port_request  (tx_port_request),
    .port_write    (tx_port_write),
    .port_link     (tx_port_link),
    .port_release  (tx_port_release),
    .port_vcc      (tx_port_vcc),
    .port_buffer   (tx_port_buffer),
    .port_word     (tx_port_word),
    .port_data     (tx_port_data),
    .port_bytes    (tx_port_bytes),
    .port_octets   (tx_port_octets),
    .port_grant    (tx_port_grant),
    .port_blocked  (tx_port_blocked),
    .read_request  (tx_read_request),
    .read_vcc      (tx_read_vcc),
    .next_read_vcc (tx_next_read_vcc),
    .read_word     (tx_read_word),
    .read_done     (tx_read_done),
    .read_data     (tx_read_data),
    .queue_valid   (tx_queue_valid),
    .head_octets   (tx_head_octets)
  );

  // transmit flush
  // The flush flag rises at any point of a core cycle, so it is registered once here, and the
  // packer and the write side of the tx fifo take only this copy to see it at the same edge.
  always_ff @(posedge clk_core or negedge core_rst_n_region[2]) begin
    if (!core_rst_n_region[2]) begin
      txf_wr_flush <= 1'b1;
    end else begin
      txf_wr_flush <= utopia_tx_flush;
    end
  end

  tx_packer #(
    .VCC_COUNT (VCC_COUNT)
  ) u_tx_packer (
    .clk            (clk_core),
    .rst_n          (core_rst_n_region[2]),
    .scan_en        (scan_en),
    .cfg_vcc_phy    (cfg_vcc_phy),
    .cfg_vcc_vpi    (cfg_vcc_vpi),
    .cfg_vcc_vci    (cfg_vcc_vci),
    .cfg_cu_timer   (cfg_cu_timer),
    .queue_valid    (tx_queue_valid),
    .head_octets    (tx_head_octets),
    .port_blocked   (tx_port_blocked),
    .read_request   (tx_read_request),
    .read_vcc       (tx_read_vcc),
    .next_read_vcc  (tx_next_read_vcc),
    .read_word      (tx_read_word),
    .read_done      (tx_read_done),
    .read_data      (tx_read_data),
    .fifo_wr_enable (txf_wr_enable),
    .fifo_wr_queue  (txf_wr_queue),
    .fifo_wr_word   (txf_wr_word),
    .fifo_wr_data   (txf_wr_data),
    .fifo_wr_commit (txf_wr_commit),
    .fifo_wr_full   (txf_wr_full),
    .fifo_wr_flush  (txf_wr_flush),
    .fifo_wr_cells  (txf_wr_cells),
    .tx_fifo_cells  (tx_fifo_cells),
    .cell_written   (count_event[10]),
    .cell_padded    (count_event[11])
  );

  cell_fifo #(
    .QUEUES    (4),
    .SLOT_BITS (1)
  ) u_tx_fifo (
    .wr_clk     (clk_core),
    .wr_rst_n   (core_rst_n_region[2]),
    .wr_flush   (txf_wr_flush),
    .wr_queue   (txf_wr_queue),
    .wr_enable  (txf_wr_enable),
    .wr_word    (txf_wr_word),
    .wr_data    (txf_wr_data),
    .wr_commit  (txf_wr_commit),
    .wr_full    (txf_wr_full),
    .wr_cells   (txf_wr_cells),
    .rd_clk     (clk_utopia_tx),
    .rd_rst_n   (utopia_tx_rst_n),
    .scan_en    (scan_en),
    .rd_flush   (1'b0),
    .rd_queue   (txf_rd_queue),
    .rd_enable  (txf_rd_enable),
    .rd_word    (txf_rd_word),
    .rd_data    (txf_rd_data),
    .rd_release (txf_rd_release),
    .rd_empty   (txf_rd_empty),
    .rd_cells   ()
  );

  utopia_tx_port u_utopia_tx_port (
    .clk             (clk_utopia_tx),
    .rst_n           (utopia_tx_rst_n),
    .scan_en         (scan_en),
    .utopia_tx_data  (utopia_tx_data),
    .utopia_tx_prty  (utopia_tx_prty),
    .utopia_tx_soc   (utopia_tx_soc),
    .utopia_tx_enb_n (utopia_tx_enb_n),
    .utopia_tx_addr  (utopia_tx_addr),
    .utopia_tx_clav  (utopia_tx_clav),
    .fifo_rd_queue   (txf_rd_queue),
    .fifo_rd_enable  (txf_rd_enable),
    .fifo_rd_word    (txf_rd_word),
    .fifo_rd_data    (txf_rd_data),
    .fifo_rd_release (txf_rd_release),
    .fifo_rd_empty   (txf_rd_empty)
  );

  // control: clocks, resets and registers
  logic                 utopia_rx_port_rst_n;
  logic                 utopia_tx_port_rst_n;
  logic                 netref_rst_n;
  logic                 utopia_rx_toggle;
  logic                 utopia_tx_toggle;
  logic                 netref_toggle;
  logic                 utopia_rx_hold;
  logic                 utopia_tx_hold;
  logic                 netref_hold;
  logic                 utopia_rx_held;
  logic                 utopia_tx_held;
  logic                 netref_held;
  logic                 netref_edge;
  logic [15:0]          tick_prescale;
  logic [19:0]          tick_divider;

  // resets
  core_reset_tree #(
    .REGIONS (4)
  ) u_core_reset_tree (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_mode    (scan_mode),
    .region_rst_n (core_rst_n_region)
  );

  reset_sync u_fabric_reset (
    .clk        (clk_fabric),
    .rst_n      (rst_fabric_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (fabric_rst_n)
  );

  domain_reset u_utopia_rx_reset (
    .domain_clk      (clk_utopia_rx),
    .core_clk        (clk_core),
    .port_rst_n      (rst_utopia_rx_n),
    .hold            (utopia_rx_hold),
    .scan_mode       (scan_mode),
    .port_rst_n_sync (utopia_rx_port_rst_n),
    .domain_rst_n    (utopia_rx_rst_n),
    .flush           (utopia_rx_flush)
  );

  domain_reset u_utopia_tx_reset (
    .domain_clk      (clk_utopia_tx),
    .core_clk        (clk_core),
    .port_rst_n      (rst_utopia_tx_n),
    .hold            (utopia_tx_hold),
    .scan_mode       (scan_mode),
    .port_rst_n_sync (utopia_tx_port_rst_n),
    .domain_rst_n    (utopia_tx_rst_n),
    .flush           (utopia_tx_flush)
  );

  reset_sync u_netref_reset (
    .clk        (clk_netref),
    .rst_n      (rst_netref_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (netref_rst_n)
  );

  // clock stop
  clock_toggle u_utopia_rx_toggle (
    .clk    (clk_utopia_rx),
    .rst_n  (utopia_rx_port_rst_n),
    .toggle (utopia_rx_toggle)
  );

  clock_toggle u_utopia_tx_toggle (
    .clk    (clk_utopia_tx),
    .rst_n  (utopia_tx_port_rst_n),
    .toggle (utopia_tx_toggle)
  );

  clock_toggle u_netref_toggle (
    .clk    (clk_netref),
    .rst_n  (netref_rst_n),
    .toggle (netref_toggle)
  );

  clock_monitor #(
    .STOP_CYCLES (16),
    .RUN_CYCLES  (16)
  ) u_utopia_rx_monitor (
    .clk        (clk_core),
    .rst_n      (core_rst_n_region[3]),
    .scan_mode  (scan_mode),
    .port_rst_n (rst_utopia_rx_n),
    .scan_en    (scan_en),
    .toggle     (utopia_rx_toggle),
    .edge_seen  (),
    .held       (utopia_rx_held),
    .hold       (utopia_rx_hold),
    .stop_event (count_event[13])
  );

  clock_monitor #(
    .STOP_CYCLES (16),
    .RUN_CYCLES  (16)
  ) u_utopia_tx_monitor (
    .clk        (clk_core),
    .rst_n      (core_rst_n_region[3]),
    .scan_mode  (scan_mode),
    .port_rst_n (rst_utopia_tx_n),
    .scan_en    (scan_en),
    .toggle     (utopia_tx_toggle),
    .edge_seen  (),
    .held       (utopia_tx_held),
    .hold       (utopia_tx_hold),
    .stop_event (count_event[14])
  );

  clock_monitor #(
    .STOP_CYCLES (64),
    .RUN_CYCLES  (16)
  ) u_netref_monitor (
    .clk        (clk_core),
    .rst_n      (core_rst_n_region[3]),
    .scan_mode  (scan_mode),
    .port_rst_n (rst_netref_n),
    .scan_en    (scan_en),
    .toggle     (netref_toggle),
    .edge_seen  (netref_edge),
    .held       (netref_held),
    .hold       (netref_hold),
    .stop_event (count_event[15])
  );

  playout_tick u_playout_tick (
    .clk           (clk_core),
    .rst_n         (core_rst_n_region[3]),
    .scan_en       (scan_en),
    .netref_edge   (netref_edge),
    .netref_hold   (netref_hold),
    .tick_prescale (tick_prescale),
    .tick_divider  (tick_divider),
    .tick          (playout_tick)
  );

  // registers
  ahb_registers #(
    .VCC_COUNT (VCC_COUNT)
  ) u_ahb_registers (
    .clk_fabric         (clk_fabric),
    .fabric_rst_n       (fabric_rst_n),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n_region[3]),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_irq            (ahb_irq),
    .table_init_busy    (table_init_busy),
    .utopia_rx_held     (utopia_rx_held),
    .utopia_tx_held     (utopia_tx_held),
    .netref_held        (netref_held),
    .rx_fifo_cells      (rx_fifo_cells),
    .tx_fifo_cells      (tx_fifo_cells),
    .count_event        (count_event),
    .cfg_vcc_enable     (cfg_vcc_enable),
    .cfg_vcc_phy        (cfg_vcc_phy),
    .cfg_vcc_vpi        (cfg_vcc_vpi),
    .cfg_vcc_vci        (cfg_vcc_vci),
    .cfg_cu_timer       (cfg_cu_timer),
    .cfg_lock_threshold (cfg_lock_threshold),
    .cfg_rx_enable      (cfg_rx_enable),
    .tick_prescale      (tick_prescale),
    .tick_divider       (tick_divider),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_ack          (table_ack),
    .table_read_data    (table_read_data)
  );
endmodule
