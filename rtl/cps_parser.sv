module cps_parser #(
  parameter int VCC_COUNT = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [VCC_COUNT-1:0]       cfg_vcc_enable,
  input  logic [VCC_COUNT-1:0][1:0]  cfg_vcc_phy,
  input  logic [VCC_COUNT-1:0][7:0]  cfg_vcc_vpi,
  input  logic [VCC_COUNT-1:0][15:0] cfg_vcc_vci,
  input  logic                       cfg_rx_enable,
  input  logic                       table_init_busy,
  input  logic                       utopia_rx_flush,
  input  logic                       port_cell_active,
  output logic                       fifo_rd_enable,
  output logic [4:0]                 fifo_rd_word,
  input  logic [15:0]                fifo_rd_data,
  output logic                       fifo_rd_release,
  input  logic                       fifo_rd_empty,
  input  logic [3:0]                 fifo_rd_cells,
  output logic [3:0]                 rx_fifo_cells,
  output logic                       rx_event_valid,
  input  logic                       rx_event_ready,
  output logic [1:0]                 rx_event_kind,
  output logic [1:0]                 rx_event_vcc,
  output logic [7:0]                 rx_event_cid,
  output logic [5:0]                 rx_event_li,
  output logic [4:0]                 rx_event_uui,
  output logic [31:0]                rx_event_data,
  output logic [2:0]                 rx_event_count,
  output logic                       rx_event_last,
  output logic                       count_rx_cells,
  output logic                       count_rx_cells_bad,
  output logic                       count_rx_sequence_errors,
  output logic                       count_rx_hec_errors,
  output logic                       count_rx_cells_flushed
);

  localparam int VB = (VCC_COUNT > 2) ? 2 : 1;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_ABORT = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] data;
    logic [2:0]  count;
    logic        last;
  } rx_event_t;

  typedef enum logic [2:0] {
    DELINEATE_WAIT,
    DELINEATE_CHECK,
    DELINEATE_RUN,
    DELINEATE_SKIP,
    DELINEATE_CLEAR
  } delineate_state_t;

  function automatic logic [4:0] header_crc(input logic [18:0] bits);
    logic [4:0] crc;
    logic       feedback;
    crc = 5'd0;
    for (int i = 18; i >= 0; i--) begin
      feedback = crc[4] ^ bits[i];
      crc = {crc[3:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 5'b00101;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] keep_octets(input logic [31:0] data, input logic [2:0] count);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[31 - 8 * i -: 8] = (3'(i) < count) ? data[31 - 8 * i -: 8] : 8'd0;
    end
    return result;
  endfunction

  // flush and cell loss
  logic flush;
  logic flush_d1;
  logic flush_d2;
  logic flush_d3;
  logic risk_now;
  logic risk_d1;
  logic cell_risk;
  logic port_active_sync;
  logic parser_busy;
  logic flush_end;
  logic flush_lost;
  logic clear_owed;

  // fifo reads
  logic       read_active;
  logic [4:0] read_word;
  logic       read_start;
  logic       read_more;
  logic       read_gate;
  logic       read_credit;
  logic       issue;
  logic       issue_d1;
  logic       issue_d2;
  logic [4:0] issue_word_d1;
  logic [4:0] issue_word_d2;
  logic       read_word_load;
  logic       read_word_clk;

  // word queue
  logic [3:0][20:0] queue_entry;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             queue_push;
  logic             queue_pop;
  logic [20:0]      head_entry;
  logic [4:0]       head_tag;
  logic [15:0]      head_data;
  logic             head_second;

  // cell header and match
  logic                 status_bad;
  logic [1:0]           status_phy;
  logic [11:0]          header_word0;
  logic [11:0]          header_word1;
  logic [15:0]          half_word;
  logic [7:0]           cell_vpi;
  logic [15:0]          cell_vci;
  logic                 header_word0_load;
  logic                 header_word0_clk;
  logic                 header_word1_load;
  logic                 header_word1_clk;
  logic                 half_word_load;
  logic                 half_word_clk;
  logic [VCC_COUNT-1:0] vcc_hit;
  logic [VB-1:0]        hit_vcc;
  logic                 match_found;
  logic [VB-1:0]        match_vcc;

  // group token
  logic          token_valid;
  logic [3:0]    token_group;
  logic [31:0]   token_data;
  logic          token_ok;
  logic [VB-1:0] token_vcc;
  logic          token_take;
  logic          token_free;
  logic          token_load;
  logic          token_clk;

  // straddle state per vcc
  logic [VCC_COUNT-1:0]       vcc_sync;
  logic [VCC_COUNT-1:0][7:0]  vcc_carry;
  logic [VCC_COUNT-1:0][15:0] vcc_partial;
  logic [VCC_COUNT-1:0]       vcc_sn;
  logic [VCC_COUNT-1:0]       vcc_sn_known;
  logic [VCC_COUNT-1:0]       vcc_open;

  // configuration changes
  logic [VCC_COUNT-1:0]       config_enable;
  logic [VCC_COUNT-1:0][25:0] config_address;
  logic [VCC_COUNT-1:0]       address_changed;
  logic [VCC_COUNT-1:0]       moved_now;
  logic [VCC_COUNT-1:0]       vcc_moved;
  logic                       drop_pending;
  logic [VB-1:0]              drop_vcc;

  // delineation
  delineate_state_t        delineate_state;
  logic                    run_state;
  logic [VB-1:0]           cell_vcc;
  logic                    load_sync;
  logic [7:0]              load_carry;
  logic [15:0]             load_partial;
  logic                    load_sn;
  logic                    load_sn_known;
  logic                    load_open;
  logic [7:0]              load_expect;
  logic [7:0]              expect_now;
  logic [7:0]              token_carry;
  logic [VCC_COUNT*16-1:0] partial_flat;
  logic [5:0]              carry_li;
  logic [VB-1:0]           clear_index;
  logic signed [7:0]       position;
  logic [7:0]              prev2;
  logic [7:0]              prev1;
  logic [7:0]              first_octet;
  logic                    open_packet;
  logic                    stopped;
  logic                    stopped_hec;
  logic                    anchored;
  logic                    cell_sn;
  logic                    cell_load;
  logic                    cell_clk;
  logic                    first_octet_load;
  logic                    first_octet_clk;
  logic                    position_load;
  logic                    position_clk;
  logic                    prev2_clk;
  logic                    cell_end;

  // start field check
  logic [7:0] stf;
  logic [5:0] osf;
  logic       stf_bad;
  logic [5:0] expect_clamped;
  logic       sn_error;
  logic       osf_mismatch;
  logic       sequence_error;
  logic       resync;
  logic       check_abort;

  // group step
  logic                first_group;
  logic signed [7:0]   low_bound;
  logic [7:0]          octet0;
  logic [7:0]          octet1;
  logic [7:0]          octet2;
  logic [7:0]          octet3;
  logic                header_here;
  logic [7:0]          header_cid;
  logic [7:0]          header_second;
  logic [7:0]          header_third;
  logic [5:0]          header_li;
  logic [4:0]          header_uui;
  logic                header_crc_ok;
  logic                start_here;
  logic [7:0]          start_octet;
  logic                pad_first;
  logic                tail_valid;
  logic                tail_last;
  logic [2:0]          tail_count;
  logic [31:0]         tail_data;
  logic                header_ok;
  logic                hec_error;
  logic                body_valid;
  logic [2:0]          body_room;
  logic                body_last;
  logic [2:0]          body_count;
  logic [31:0]         body_data;
  logic signed [7:0]   after_header;
  logic                start_again;
  logic                pad_second;
  logic signed [7:0]   position_next;
  logic                stopped_next;
  logic                stopped_hec_next;
  logic                open_next;
  logic                step;
  rx_event_t           tail_event;
  rx_event_t           header_event;
  rx_event_t           body_event;
  rx_event_t           abort_event;

  // event output
  logic          output_free;
  logic          output_load;
  logic          load_valid1;
  logic          load_valid2;
  rx_event_t     load_event1;
  rx_event_t     load_event2;
  logic [VB-1:0] load_vcc;
  logic          event_valid1;
  logic          event_valid2;
  rx_event_t     event1;
  rx_event_t     event2;
  logic [VB-1:0] event_vcc;
  logic          event1_load;
  logic          event1_clk;
  logic          event2_load;
  logic          event2_clk;

  // flush and cell loss
  // the flush flag rises asynchronously, so it is registered once and only that copy is used.
  // loss is judged from samples taken before it rose, because the fifo reads empty at once
  sync_cell u_port_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_cell_active),
    .q     (port_active_sync)
  );

  // the aborts of a lossy flush hold no cell
  assign parser_busy = read_active || issue_d1 || issue_d2 || (queue_count != 3'd0) || token_valid
                     || ((delineate_state != DELINEATE_WAIT) && (delineate_state != DELINEATE_CLEAR));
  assign risk_now = port_active_sync || (rx_fifo_cells != 4'd0) || parser_busy;
  assign flush_end = flush_d1 && !flush;
  assign flush_lost = flush_end && cell_risk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b1;
      flush_d1 <= 1'b1;
      flush_d2 <= 1'b1;
      flush_d3 <= 1'b1;
      risk_d1 <= 1'b0;
      cell_risk <= 1'b0;
      rx_fifo_cells <= 4'd0;
      count_rx_cells_flushed <= 1'b0;
    end else begin
      flush <= utopia_rx_flush;
      flush_d1 <= flush;
      flush_d2 <= flush_d1;
      flush_d3 <= flush_d2;
      rx_fifo_cells <= fifo_rd_cells;
      count_rx_cells_flushed <= flush_lost;
      // cell_risk keeps the samples from before the flush for its end, and a later flush is
      // judged only from samples taken after that end. A port reset can come within two cycles
      // of the port's flag rising, so the synchronized flag is still taken in the first three
      // flush cycles, the third for a first stage that misses the rise.
      if (flush) begin
        risk_d1 <= 1'b0;
        if (!flush_d3) begin
          cell_risk <= cell_risk || port_active_sync;
        end
      end else begin
        risk_d1 <= risk_now;
        cell_risk <= risk_now || risk_d1;
      end
    end
  end

  // configuration changes
  // A vcc that is disabled or given another phy, vpi or vci carries another connection, so its
  // partial packet can never be completed and is dropped when the parser is next between cells.
  for (genvar vcc = 0; vcc < VCC_COUNT; vcc++) begin : g_config
    logic        config_load;
    logic        config_clk;
    logic        enable;
    logic [25:0] address;

    assign address_changed[vcc] = {cfg_vcc_phy[vcc], cfg_vcc_vpi[vcc], cfg_vcc_vci[vcc]} != config_address[vcc];
    assign moved_now[vcc] = config_enable[vcc] && (!cfg_vcc_enable[vcc] || address_changed[vcc]);
    assign config_load = address_changed[vcc] || (cfg_vcc_enable[vcc] != config_enable[vcc]);

    clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_load),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        address <= '0;
      end else begin
        enable <= cfg_vcc_enable[vcc];
        address <= {cfg_vcc_phy[vcc], cfg_vcc_vpi[vcc], cfg_vcc_vci[vcc]};
      end
    end

    assign config_enable[vcc] = enable;
    assign config_address[vcc] = address;
  end

  // lowest moved vcc first
  assign drop_pending = |vcc_moved;

  always_comb begin
    drop_vcc = '0;
    for (int vcc = VCC_COUNT - 1; vcc >= 0; vcc--) begin
      if (vcc_moved[vcc]) begin
        drop_vcc = VB'(vcc);
      end
    end
  end

  // fifo reads: status word first, then every word but the hec word
  assign read_credit = (3'(queue_count) + 3'(issue_d1) + 3'(issue_d2)) < 3'd4;
  assign issue = read_active && read_credit && !flush;
  assign fifo_rd_enable = issue;
  assign fifo_rd_word = read_word;
  assign fifo_rd_release = issue && (read_word == 5'd26);
  assign read_gate = cfg_rx_enable && !table_init_busy && !flush
                   && (delineate_state != DELINEATE_CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_start <= 1'b0;
      read_more <= 1'b0;
      issue_d1 <= 1'b0;
      issue_d2 <= 1'b0;
      issue_word_d1 <= 5'd0;
      issue_word_d2 <= 5'd0;
    end else begin
      read_start <= read_gate && !fifo_rd_empty && !read_active;
      read_more <= read_gate && (fifo_rd_cells > 4'd1);
      issue_word_d1 <= read_word;
      issue_word_d2 <= issue_word_d1;
      assert (read_active || (read_word == 5'd27));
      if (flush) begin
        read_active <= 1'b0;
        issue_d1 <= 1'b0;
        issue_d2 <= 1'b0;
      end else begin
        issue_d1 <= issue;
        issue_d2 <= issue_d1;
        if (!read_active) begin
          read_active <= read_start;
        end else if (issue && (read_word == 5'd26)) begin
          read_active <= read_more;
        end
      end
    end
  end

  // read_word already holds 27 while the reader is idle, and only a flush or an issue changes it
  assign read_word_load = flush || issue;

  clock_gate u_read_word_gate (
    .clk         (clk),
    .enable      (read_word_load),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 5'd27;
    end else if (flush) begin
      read_word <= 5'd27;
    end else begin
      case (read_word)
        5'd27: read_word <= 5'd0;
        5'd1: read_word <= 5'd3;
        5'd26: read_word <= 5'd27;
        default: read_word <= read_word + 5'd1;
      endcase
    end
  end

  // word queue
  assign queue_push = issue_d2;
  assign head_entry = queue_entry[queue_head];
  assign head_tag = head_entry[20:16];
  assign head_data = head_entry[15:0];
  assign head_second = !head_tag[0] && (head_tag >= 5'd4) && (head_tag <= 5'd26);
  assign token_free = !token_valid || token_take;
  assign queue_pop = (queue_count != 3'd0) && (!head_second || token_free);

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue_entry
    logic        entry_load;
    logic        entry_clk;
    logic [20:0] entry_data;

    assign entry_load = queue_push && (queue_tail == 2'(entry));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {issue_word_d2, fifo_rd_data};
    end

    assign queue_entry[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else if (flush) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      assert (!(queue_push && !queue_pop && (queue_count == 3'd4)));
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // cell header words
  always_ff @(posedge clk) begin
    if (queue_pop && (head_tag == 5'd27)) begin
      status_bad <= head_data[15];
      status_phy <= head_data[1:0];
    end
  end

  assign header_word0_load = queue_pop && (head_tag == 5'd0);
  assign header_word1_load = queue_pop && (head_tag == 5'd1);
  assign half_word_load = queue_pop && head_tag[0] && (head_tag != 5'd1) && (head_tag != 5'd27);

  clock_gate u_header_word0_gate (
    .clk         (clk),
    .enable      (header_word0_load),
    .test_enable (scan_en),
    .gated_clk   (header_word0_clk)
  );

  clock_gate u_header_word1_gate (
    .clk         (clk),
    .enable      (header_word1_load),
    .test_enable (scan_en),
    .gated_clk   (header_word1_clk)
  );

  clock_gate u_half_word_gate (
    .clk         (clk),
    .enable      (half_word_load),
    .test_enable (scan_en),
    .gated_clk   (half_word_clk)
  );

  always_ff @(posedge header_word0_clk) begin
    header_word0 <= head_data[11:0];
  end

  always_ff @(posedge header_word1_clk) begin
    header_word1 <= head_data[15:4];
  end

  always_ff @(posedge half_word_clk) begin
    half_word <= head_data;
  end

  // vcc match, lowest vcc wins
  assign cell_vpi = header_word0[11:4];
  assign cell_vci = {header_word0[3:0], header_word1};

  always_comb begin
    for (int vcc = 0; vcc < VCC_COUNT; vcc++) begin
      vcc_hit[vcc] = cfg_vcc_enable[vcc] && (cfg_vcc_phy[vcc] == status_phy)
                  && (cfg_vcc_vpi[vcc] == cell_vpi) && (cfg_vcc_vci[vcc] == cell_vci);
    end
  end

  always_comb begin
    hit_vcc = '0;
    for (int vcc = VCC_COUNT - 1; vcc >= 0; vcc--) begin
      if (vcc_hit[vcc]) begin
        hit_vcc = VB'(vcc);
      end
    end
  end

  always_ff @(posedge clk) begin
    match_found <= |vcc_hit;
    match_vcc <= hit_vcc;
  end

  // group tokens, one per 32-bit word of the cell payload
  assign token_load = queue_pop && head_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else if (flush) begin
      token_valid <= 1'b0;
    end else if (token_load) begin
      token_valid <= 1'b1;
    end else if (token_take) begin
      token_valid <= 1'b0;
    end
  end

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_load),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_group <= head_tag[4:1] - 4'd2;
    token_data <= {half_word, head_data};
    token_ok <= match_found && !status_bad;
    token_vcc <= match_vcc;
  end

  // start field
  assign stf = token_data[31:24];
  assign osf = stf[7:2];
  assign stf_bad = !(^stf) || (osf > 6'd47);
  assign expect_clamped = (load_expect > 8'd47) ? 6'd47 : load_expect[5:0];
  assign sn_error = load_sn_known && (stf[1] != load_sn);
  assign osf_mismatch = load_sync && (osf != expect_clamped);
  assign sequence_error = sn_error || osf_mismatch;
  assign resync = !load_sync || sequence_error;
  assign check_abort = load_open && (stf_bad || resync);

  // octets still expected, known before the check: a straddling header needs its li first
  assign partial_flat = vcc_partial;

  always_comb begin
    token_carry = vcc_carry[token_vcc];
    if (token_carry[0]) begin
      carry_li = token_data[23:18];
    end else begin
      carry_li = partial_flat[16 * token_vcc + 2 +: 6];
    end
    if (token_carry[7]) begin
      expect_now = token_carry + 8'd4 + 8'(carry_li);
    end else begin
      expect_now = token_carry;
    end
  end

  // group step
  // position is where the next cps header starts, in octets from the first octet of the
  // current word; negative values mean a header that began in the previous word
  assign first_group = (token_group == 4'd0);
  assign low_bound = first_group ? 8'sd1 : 8'sd0;
  assign octet0 = first_group ? first_octet : token_data[31:24];
  assign octet1 = token_data[23:16];
  assign octet2 = token_data[15:8];
  assign octet3 = token_data[7:0];

  assign header_here = (position <= 8'sd1);

  always_comb begin
    case (position[1:0])
      2'b10: begin
        header_cid = prev2;
        header_second = prev1;
        header_third = octet0;
      end
      2'b11: begin
        header_cid = prev1;
        header_second = octet0;
        header_third = octet1;
      end
      2'b00: begin
        header_cid = octet0;
        header_second = octet1;
        header_third = octet2;
      end
      default: begin
        header_cid = octet1;
        header_second = octet2;
        header_third = octet3;
      end
    endcase
  end

  assign header_li = header_second[7:2];
  assign header_uui = {header_second[1:0], header_third[7:5]};
  assign header_crc_ok = (header_crc({header_cid, header_second, header_third[7:5]}) == header_third[4:0]);

  // header start in this word, a zero cid there is padding
  always_comb begin
    case (position[1:0])
      2'b00: start_octet = octet0;
      2'b01: start_octet = octet1;
      2'b10: start_octet = octet2;
      default: start_octet = octet3;
    endcase
  end

  assign start_here = (position >= low_bound) && (position <= 8'sd3);
  assign pad_first = start_here && (start_octet == 8'd0);

  // payload ahead of the header
  assign tail_valid = !stopped && open_packet && (position > low_bound);
  assign tail_last = (position <= 8'sd4);
  assign tail_count = ((position >= 8'sd4) ? 3'd4 : 3'(position)) - 3'(low_bound);
  assign tail_data = keep_octets(first_group ? {octet1, octet2, octet3, 8'd0} : {octet0, octet1, octet2, octet3},
                                 tail_count);

  // header and the payload behind it
  assign header_ok = !stopped && header_here && !pad_first && header_crc_ok;
  assign hec_error = !stopped && header_here && !pad_first && !header_crc_ok;
  assign body_valid = header_ok && (position <= 8'sd0);
  assign body_room = 3'(8'sd1 - position);
  assign body_last = (header_li < {3'b000, body_room});
  assign body_count = body_last ? 3'(header_li + 6'd1) : body_room;

  always_comb begin
    case (position[1:0])
      2'b00: body_data = {octet3, 24'd0};
      2'b11: body_data = {octet2, octet3, 16'd0};
      default: body_data = {octet1, octet2, octet3, 8'd0};
    endcase
    body_data = keep_octets(body_data, body_count);
  end

  // next position: the recurrence that must close in one cycle
  assign after_header = position + 8'(header_li);
  assign position_next = header_here ? after_header : position - 8'sd4;
  assign start_again = header_ok && (after_header < 8'sd0);
  assign pad_second = start_again && ((after_header[0] ? octet3 : octet2) == 8'd0);

  assign stopped_next = stopped || pad_first || hec_error || pad_second;
  assign stopped_hec_next = stopped_hec || hec_error;

  always_comb begin
    open_next = open_packet;
    if (tail_valid && tail_last) begin
      open_next = 1'b0;
    end
    if (header_ok) begin
      open_next = !(body_valid && body_last);
    end
  end

  assign tail_event = {KIND_PAYLOAD, tail_data, tail_count, tail_last};
  assign header_event = {KIND_HEADER, header_cid, header_li, header_uui, 13'd0, 3'd0, 1'b0};
  assign body_event = {KIND_PAYLOAD, body_data, body_count, body_last};
  assign abort_event = {KIND_ABORT, 32'd0, 3'd0, 1'b0};

  // stage control
  // Flush is kept out of the wide step and load enables for timing. A step in a flush cycle
  // loads only state that the flush discards, and the event valid bits and vcc writes are gated.
  assign step = run_state && token_valid && output_free;

  always_comb begin
    token_take = 1'b0;
    output_load = 1'b0;
    load_valid1 = 1'b0;
    load_valid2 = 1'b0;
    load_event1 = tail_event;
    load_event2 = header_event;
    load_vcc = cell_vcc;
    case (delineate_state)
      DELINEATE_WAIT: begin
        if (drop_pending) begin
          output_load = output_free && !flush_end;
          load_valid1 = vcc_open[drop_vcc];
          load_event1 = abort_event;
          load_vcc = drop_vcc;
        end else begin
          token_take = token_valid && !token_ok;
        end
      end
      DELINEATE_CHECK: begin
        token_take = output_free && stf_bad;
        output_load = output_free;
        load_valid1 = check_abort;
        load_event1 = abort_event;
      end
      DELINEATE_RUN: begin
        token_take = step;
        output_load = step;
        if (tail_valid) begin
          load_valid1 = 1'b1;
          load_valid2 = header_ok;
        end else begin
          load_event1 = header_event;
          load_event2 = body_event;
          load_valid1 = header_ok;
          load_valid2 = body_valid;
        end
      end
      DELINEATE_SKIP: begin
        token_take = token_valid;
      end
      default: begin
        output_load = output_free;
        load_valid1 = vcc_open[clear_index];
        load_event1 = abort_event;
        load_vcc = clear_index;
      end
    endcase
  end

  // delineation state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delineate_state <= DELINEATE_WAIT;
      run_state <= 1'b0;
      clear_index <= '0;
      clear_owed <= 1'b0;
      vcc_sync <= '0;
      vcc_sn <= '0;
      vcc_sn_known <= '0;
      vcc_open <= '0;
      vcc_moved <= '0;
      open_packet <= 1'b0;
      stopped <= 1'b0;
      stopped_hec <= 1'b0;
      anchored <= 1'b0;
      count_rx_cells <= 1'b0;
      count_rx_cells_bad <= 1'b0;
      count_rx_sequence_errors <= 1'b0;
      count_rx_hec_errors <= 1'b0;
    end else begin
      count_rx_cells <= 1'b0;
      count_rx_cells_bad <= 1'b0;
      count_rx_sequence_errors <= 1'b0;
      count_rx_hec_errors <= 1'b0;

      assert (run_state == (delineate_state == DELINEATE_RUN));

      vcc_moved <= vcc_moved | moved_now;

      if (flush) begin
        delineate_state <= DELINEATE_WAIT;
        run_state <= 1'b0;
      end else if (flush_lost || (flush_end && clear_owed)) begin
        // a flush that cuts the aborts short starts them again at its end
        delineate_state <= DELINEATE_CLEAR;
        run_state <= 1'b0;
        clear_index <= '0;
        clear_owed <= 1'b1;
      end else begin
        case (delineate_state)
          DELINEATE_WAIT: begin
            if (drop_pending) begin
              // out of step as after a lossy flush, so the next cell starts at its osf
              if (output_free && !flush_end) begin
                vcc_open[drop_vcc] <= 1'b0;
                vcc_sync[drop_vcc] <= 1'b0;
                vcc_sn_known[drop_vcc] <= 1'b0;
                vcc_moved[drop_vcc] <= moved_now[drop_vcc];
              end
            end else if (token_valid) begin
              if (!token_ok) begin
                count_rx_cells_bad <= 1'b1;
                delineate_state <= DELINEATE_SKIP;
              end else begin
                delineate_state <= DELINEATE_CHECK;
              end
            end
          end

          DELINEATE_CHECK: begin
            if (output_free) begin
              if (stf_bad) begin
                count_rx_cells_bad <= 1'b1;
                vcc_sync[cell_vcc] <= 1'b0;
                vcc_sn[cell_vcc] <= !load_sn;
                vcc_open[cell_vcc] <= 1'b0;
                delineate_state <= DELINEATE_SKIP;
              end else begin
                count_rx_cells <= 1'b1;
                count_rx_sequence_errors <= sequence_error;
                vcc_open[cell_vcc] <= load_open && !resync;
                open_packet <= load_open && !resync;
                stopped <= 1'b0;
                stopped_hec <= 1'b0;
                anchored <= !(resync && (osf == 6'd47));
                delineate_state <= DELINEATE_RUN;
                run_state <= 1'b1;
              end
            end
          end

          DELINEATE_RUN: begin
            if (step) begin
              count_rx_hec_errors <= hec_error;
              open_packet <= open_next;
              stopped <= stopped_next;
              stopped_hec <= stopped_hec_next;
              vcc_open[cell_vcc] <= open_next;
              if (token_group == 4'd11) begin
                vcc_sync[cell_vcc] <= anchored && !stopped_hec_next;
                vcc_sn[cell_vcc] <= !cell_sn;
                vcc_sn_known[cell_vcc] <= 1'b1;
                delineate_state <= DELINEATE_WAIT;
                run_state <= 1'b0;
              end
            end
          end

          DELINEATE_SKIP: begin
            if (token_valid && (token_group == 4'd11)) begin
              delineate_state <= DELINEATE_WAIT;
            end
          end

          default: begin
            if (output_free) begin
              vcc_open[clear_index] <= 1'b0;
              clear_index <= clear_index + 1'b1;
              if (clear_index == VB'(VCC_COUNT - 1)) begin
                vcc_sync <= '0;
                vcc_sn_known <= '0;
                clear_owed <= 1'b0;
                delineate_state <= DELINEATE_WAIT;
              end
            end
          end
        endcase
      end
    end
  end

  // working registers of the cell
  assign cell_load = (delineate_state == DELINEATE_WAIT) && token_valid;
  assign first_octet_load = (delineate_state == DELINEATE_CHECK) && output_free;
  assign position_load = first_octet_load || step;

  clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (cell_load),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  clock_gate u_first_octet_gate (
    .clk         (clk),
    .enable      (first_octet_load),
    .test_enable (scan_en),
    .gated_clk   (first_octet_clk)
  );

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  clock_gate u_prev2_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (prev2_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_vcc <= token_vcc;
    load_sync <= vcc_sync[token_vcc];
    load_carry <= vcc_carry[token_vcc];
    load_partial <= vcc_partial[token_vcc];
    load_sn <= vcc_sn[token_vcc];
    load_sn_known <= vcc_sn_known[token_vcc];
    load_open <= vcc_open[token_vcc];
    load_expect <= expect_now;
  end

  always_ff @(posedge first_octet_clk) begin
    first_octet <= load_partial[7:0];
    cell_sn <= stf[1];
  end

  always_ff @(posedge position_clk) begin
    position <= step ? position_next : (resync ? (8'(osf) + 8'sd1) : (load_carry + 8'sd1));
    prev1 <= step ? octet3 : load_partial[15:8];
  end

  always_ff @(posedge prev2_clk) begin
    prev2 <= octet2;
  end

  // straddle state at the end of a cell
  assign cell_end = step && (token_group == 4'd11) && !flush;

  for (genvar vcc = 0; vcc < VCC_COUNT; vcc++) begin : g_vcc
    logic        carry_load;
    logic        carry_clk;
    logic [7:0]  carry;
    logic        partial_load;
    logic        partial_clk;
    logic [15:0] partial;

    assign carry_load = cell_end && !flush_lost && (delineate_state == DELINEATE_RUN)
                      && (cell_vcc == VB'(vcc));
    assign partial_load = cell_end && (cell_vcc == VB'(vcc));

    clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (carry_load),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (partial_load),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );

    always_ff @(posedge carry_clk or negedge rst_n) begin
      if (!rst_n) begin
        carry <= 8'd0;
      end else begin
        carry <= stopped_next ? 8'd0 : position_next;
      end
    end

    always_ff @(posedge partial_clk) begin
      partial <= {octet2, octet3};
    end

    assign vcc_carry[vcc] = carry;
    assign vcc_partial[vcc] = partial;
  end

  // event output, two slots
  assign output_free = !event_valid1 || (rx_event_ready && !event_valid2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid1 <= 1'b0;
      event_valid2 <= 1'b0;
    end else if (output_load) begin
      event_valid1 <= load_valid1 && !flush;
      event_valid2 <= load_valid2 && !flush;
    end else if (rx_event_ready && event_valid1) begin
      event_valid1 <= event_valid2;
      event_valid2 <= 1'b0;
    end
  end

  // The data slots follow output_free rather than the load, so their enables stay shallow.
  // Whatever they take in a cycle without a load is never marked valid.
  always_ff @(posedge clk) begin
    if (output_free) begin
      event_vcc <= load_vcc;
    end
  end

  assign event1_load = output_free || rx_event_ready;
  assign event2_load = !event_valid2;

  clock_gate u_event1_gate (
    .clk         (clk),
    .enable      (event1_load),
    .test_enable (scan_en),
    .gated_clk   (event1_clk)
  );

  clock_gate u_event2_gate (
    .clk         (clk),
    .enable      (event2_load),
    .test_enable (scan_en),
    .gated_clk   (event2_clk)
  );

  always_ff @(posedge event1_clk) begin
    event1 <= output_free ? load_event1 : event2;
  end

  always_ff @(posedge event2_clk) begin
    event2 <= load_event2;
  end

  assign rx_event_valid = event_valid1;
  assign rx_event_kind = event1.kind;
  assign rx_event_vcc = 2'(event_vcc);
  assign rx_event_cid = event1.data[31:24];
  assign rx_event_li = event1.data[23:18];
  assign rx_event_uui = event1.data[17:13];
  assign rx_event_data = event1.data;
  assign rx_event_count = event1.count;
  assign rx_event_last = event1.last;

endmodule
