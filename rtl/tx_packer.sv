module tx_packer #(
  parameter int VCC_COUNT = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [VCC_COUNT-1:0][1:0]  cfg_vcc_phy,
  input  logic [VCC_COUNT-1:0][7:0]  cfg_vcc_vpi,
  input  logic [VCC_COUNT-1:0][15:0] cfg_vcc_vci,
  input  logic [15:0]                cfg_cu_timer,

  input  logic [VCC_COUNT-1:0]       queue_valid,
  input  logic [VCC_COUNT-1:0][5:0]  head_octets,
  input  logic                       port_blocked,
  output logic                       read_request,
  output logic [1:0]                 read_vcc,
  output logic [1:0]                 next_read_vcc,
  output logic [2:0]                 read_word,
  output logic                       read_done,
  input  logic [63:0]                read_data,

  output logic                       fifo_wr_enable,
  output logic [1:0]                 fifo_wr_queue,
  output logic [4:0]                 fifo_wr_word,
  output logic [15:0]                fifo_wr_data,
  output logic                       fifo_wr_commit,
  input  logic [3:0]                 fifo_wr_full,
  input  logic                       fifo_wr_flush,
  input  logic [3:0][1:0]            fifo_wr_cells,
  output logic [3:0]                 tx_fifo_cells,

  output logic                       cell_written,
  output logic                       cell_padded
);

  function automatic logic [4:0] cps_hec(input logic [18:0] header);
    logic [4:0] crc;
    logic       feedback;
    crc = 5'd0;
    for (int i = 18; i >= 0; i--) begin
      feedback = crc[4] ^ header[i];
      crc = {crc[3:0], 1'b0} ^ (feedback ? 5'h05 : 5'h00);
    end
    return crc;
  endfunction

  function automatic logic [7:0] atm_hec(input logic [31:0] header);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'd0;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[7] ^ header[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc ^ 8'h55;
  endfunction

  localparam int INDEX_BITS = (VCC_COUNT > 2) ? 2 : 1;

  // assembly state per vcc
  logic [VCC_COUNT-1:0][5:0]      space;
  logic [VCC_COUNT-1:0][5:0]      fill;
  logic [VCC_COUNT-1:0]           started;
  logic [VCC_COUNT-1:0][5:0]      left;
  logic [VCC_COUNT-1:0][2:0]      word;
  logic [VCC_COUNT-1:0][2:0]      offset;
  logic [VCC_COUNT-1:0][3:0]      available;
  logic [VCC_COUNT-1:0][5:0]      start_offset;
  logic [VCC_COUNT-1:0]           sequence_bit;
  logic [VCC_COUNT-1:0]           timer_running;
  logic [VCC_COUNT-1:0]           timer_start;
  logic [VCC_COUNT-1:0]           timer_expired;
  logic [VCC_COUNT-1:0][19:0]     timer_count;
  logic [VCC_COUNT-1:0][47:1][7:0] assembly;

  logic                           move;
  logic [1:0]                     move_vcc;
  logic [47:1][7:0]               move_assembly;
  logic [VCC_COUNT-1:0]           eligible;
  logic [VCC_COUNT-1:0]           in_flight;
  logic [VCC_COUNT-1:0]           closable;

  // read pipeline
  // The decision is registered on the pool's read port, the pool registers the macro inputs,
  // and the wrapper registers the read data, so the data is back in stage 4.
  localparam int STAGES = 5;

  logic                 stage1_valid;
  logic [STAGES:1][VCC_COUNT-1:0] stage_hot;
  logic [1:0]           stage1_vcc;
  logic [STAGES:1]      stage_first;
  logic [STAGES:1][2:0] stage_rotate;
  logic [STAGES:1][5:0] stage_begin;
  logic [STAGES:1][5:0] stage_end;
  logic [7:0][7:0]      stage5_octets;
  logic                 stage1_done;

  // job selection
  logic [VCC_COUNT-1:0] job;
  logic                 issue;
  logic [1:0]           issue_vcc;
  logic [VCC_COUNT-1:0] grant;
  logic [VCC_COUNT-1:0] issue_here;
  logic [VCC_COUNT-1:0] move_here;
  logic [VCC_COUNT-1:0] popping;

  // A vcc whose last read is on the pool port this cycle is left out, because its queue head
  // changes at the end of the cycle.
  for (genvar vcc = 0; vcc < VCC_COUNT; vcc++) begin : g_eligible
    logic [STAGES:1] stage_here;

    assign eligible[vcc] = queue_valid[vcc] & (space[vcc] != 6'd0) & ~move_here[vcc] & ~popping[vcc];

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
      assign stage_here[stage] = stage_hot[stage][vcc];
    end
    assign in_flight[vcc] = |stage_here;
  end

  // the vcc on the job first, then the others in turn
  function automatic logic job_reaches(input logic [VCC_COUNT-1:0] owner,
                                       input logic [VCC_COUNT-1:0] ready,
                                       input int target);
    logic reached;
    logic clear;
    reached = owner[target];
    clear   = 1'b1;
    for (int distance = 1; distance < VCC_COUNT; distance++) begin
      clear   = clear & ~ready[(target + VCC_COUNT - distance) % VCC_COUNT];
      reached = reached | (owner[(target + VCC_COUNT - distance) % VCC_COUNT] & clear);
    end
    return reached;
  endfunction

  for (genvar vcc = 0; vcc < VCC_COUNT; vcc++) begin : g_grant
    assign grant[vcc] = eligible[vcc] & job_reaches(job, eligible, vcc);
  end

  // The pool refuses voice_tx_port while it serves a read, so the packer leaves the next cycle
  // free and the stream stalls for at most a few cycles.
  assign issue      = (|grant) & ~port_blocked;
  assign issue_here = grant & {VCC_COUNT{~port_blocked}};

  // next segment of each vcc's head packet
  // Every vcc works out its own segment so that the pick only selects among results. A segment
  // ends at the packet's end, at the pool word's end or at the cell's end, and the sums for
  // the three cases are formed side by side.
  logic [VCC_COUNT-1:0][2:0] segment_word;
  logic [VCC_COUNT-1:0]      segment_first;
  logic [VCC_COUNT-1:0]      segment_done;
  logic [VCC_COUNT-1:0]      segment_word_end;
  logic [VCC_COUNT-1:0][2:0] segment_rotate;
  logic [VCC_COUNT-1:0][5:0] segment_end;
  logic [VCC_COUNT-1:0][5:0] segment_space;
  logic [VCC_COUNT-1:0][5:0] segment_left;
  logic [VCC_COUNT-1:0][2:0] segment_offset_end;
  logic [VCC_COUNT-1:0][3:0] segment_available_end;

  for (genvar vcc = 0; vcc < VCC_COUNT; vcc++) begin : g_segment
    logic [5:0] remaining;
    logic [2:0] offset_now;
    logic [3:0] available_now;
    logic       packet_fits;
    logic       word_fits;

    // word 0 holds the three header octets and payload octets 0 to 3
    assign remaining     = started[vcc] ? left[vcc] : head_octets[vcc];
    assign offset_now    = started[vcc] ? offset[vcc] : 3'd0;
    assign available_now = started[vcc] ? available[vcc] : 4'd7;

    assign segment_word[vcc]  = started[vcc] ? word[vcc] : 3'd0;
    assign segment_first[vcc] = segment_word[vcc] == 3'd0;

    assign packet_fits = (remaining <= {2'd0, available_now}) & (remaining <= space[vcc]);
    assign word_fits   = {2'd0, available_now} <= space[vcc];

    assign segment_done[vcc]     = packet_fits;
    assign segment_word_end[vcc] = word_fits;
    assign segment_rotate[vcc]   = offset_now + space[vcc][2:0];

    always_comb begin
      if (packet_fits) begin
        segment_end[vcc]   = fill[vcc] + remaining;
        segment_space[vcc] = space[vcc] - remaining;
      end else if (word_fits) begin
        segment_end[vcc]   = fill[vcc] + {2'd0, available_now};
        segment_space[vcc] = space[vcc] - {2'd0, available_now};
      end else begin
        segment_end[vcc]   = 6'd48;
        segment_space[vcc] = 6'd0;
      end
    end

    // state after a segment that does not end the packet
    assign segment_left[vcc]          = remaining - (word_fits ? {2'd0, available_now} : space[vcc]);
    assign segment_offset_end[vcc]    = offset_now + space[vcc][2:0];
    assign segment_available_end[vcc] = available_now - space[vcc][3:0];
  end

  // the granted vcc's segment, selected by the one-hot grant
  logic       issue_done;
  logic       issue_first;
  logic [2:0] issue_word;
  logic [2:0] issue_rotate;
  logic [5:0] issue_begin;
  logic [5:0] issue_end;

  always_comb begin
    issue_vcc    = 2'd0;
    issue_done   = 1'b0;
    issue_first  = 1'b0;
    issue_word   = 3'd0;
    issue_rotate = 3'd0;
    issue_begin  = 6'd0;
    issue_end    = 6'd0;
    for (int vcc = 0; vcc < VCC_COUNT; vcc++) begin
      issue_vcc    = issue_vcc | ({2{grant[vcc]}} & 2'(vcc));
      issue_done   = issue_done | (grant[vcc] & segment_done[vcc]);
      issue_first  = issue_first | (grant[vcc] & segment_first[vcc]);
      issue_word   = issue_word | ({3{grant[vcc]}} & segment_word[vcc]);
      issue_rotate = issue_rotate | ({3{grant[vcc]}} & segment_rotate[vcc]);
      issue_begin  = issue_begin | ({6{grant[vcc]}} & fill[vcc]);
      issue_end    = issue_end | ({6{grant[vcc]}} & segment_end[vcc]);
    end
  end

  // vccs take turns by packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= VCC_COUNT'(1);
    end else begin
      if (issue) begin
        if (!issue_done) begin
          job <= grant;
        end else begin
          job <= {grant[VCC_COUNT-2:0], grant[VCC_COUNT-1]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage_hot    <= '0;
      stage1_done  <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage_hot    <= {stage_hot[STAGES-1:1], issue_here};
      stage1_done  <= issue & issue_done;
    end
  end

  always_ff @(posedge clk) begin
    stage1_vcc      <= issue_vcc;
    stage_first[1]  <= issue_first;
    stage_rotate[1] <= issue_rotate;
    stage_begin[1]  <= issue_begin;
    stage_end[1]    <= issue_end;
    read_word       <= issue_word;

    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_first[stage]  <= stage_first[stage - 1];
      stage_rotate[stage] <= stage_rotate[stage - 1];
      stage_begin[stage]  <= stage_begin[stage - 1];
      stage_end[stage]    <= stage_end[stage - 1];
    end
  end

  assign read_request  = stage1_valid;
  assign read_vcc      = stage1_vcc;
  assign read_done     = stage1_done;
  assign next_read_vcc = issue_vcc;

  // octets of the read word, rotated to their places in the cell
  logic [7:0][7:0] source_octets;
  logic [7:0]      header_cid;
  logic [5:0]      header_li;
  logic [4:0]      header_uui;
  logic [4:0]      header_hec;

  assign header_cid = read_data[55:48];
  assign header_uui = read_data[44:40];
  assign header_li  = read_data[37:32];
  assign header_hec = cps_hec({header_cid, header_li, header_uui});

  always_comb begin
    if (stage_first[4]) begin
      source_octets[7] = header_cid;
      source_octets[6] = {header_li, header_uui[4:3]};
      source_octets[5] = {header_uui[2:0], header_hec};
      source_octets[4] = read_data[31:24];
      source_octets[3] = read_data[23:16];
      source_octets[2] = read_data[15:8];
      source_octets[1] = read_data[7:0];
      source_octets[0] = 8'd0;
    end else begin
      source_octets = read_data;
    end
  end

  // octet j of the rotated word goes to the cell octets whose index mod 8 is j, and index 7
  // of a packed octet array holds the first octet
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      stage5_octets[7 - j] <= source_octets[7 - ((j + int'(stage_rotate[4])) % 8)];
    end
  end

  // assembly buffers
  logic [47:1] write_mask;

  always_comb begin
    for (int octet = 1; octet < 48; octet++) begin
      write_mask[octet] = (6'(octet) >= stage_begin[5]) && (6'(octet) < stage_end[5]);
    end
  end

  for (genvar vcc = 0; vcc < VCC_COUNT; vcc++) begin : g_assembly
    for (genvar octet = 1; octet < 48; octet++) begin : g_octet
      logic octet_load;
      logic octet_clk;

      assign octet_load = write_mask[octet] & stage_hot[5][vcc];

      clock_gate u_octet_gate (
        .clk         (clk),
        .enable      (octet_load),
        .test_enable (scan_en),
        .gated_clk   (octet_clk)
      );

      always_ff @(posedge octet_clk) begin
        assembly[vcc][octet] <= stage5_octets[7 - (octet % 8)];
      end
    end
  end

  // staging buffer
  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_WAIT,
    STAGE_WRITE
  } stage_state_t;

  stage_state_t    stage_state;
  logic [4:0]      stage_index;
  logic [1:0]      stage_queue;
  logic [31:0]     stage_header;
  logic [47:0][7:0] stage_payload;
  logic            stage_free;
  logic            stage_last;
  logic            settle;
  logic [1:0]      settle_queue;

  logic            move_request;
  logic [1:0]      move_request_vcc;
  logic [1:0]      last_move_vcc;
  logic [1:0]      move_phy;
  logic [7:0]      move_vpi;
  logic [15:0]     move_vci;
  logic            move_gated_clk;
  logic [31:0]     move_header;
  logic [7:0]      move_start_field;
  logic [5:0]      move_fill;

  for (genvar vcc = 0; vcc < VCC_COUNT; vcc++) begin : g_closable
    logic queue_free;

    assign queue_free    = ~fifo_wr_full[cfg_vcc_phy[vcc]]
                         & ~(stage_last & (stage_queue == cfg_vcc_phy[vcc]))
                         & ~(settle & (settle_queue == cfg_vcc_phy[vcc]));
    assign closable[vcc] = ((space[vcc] == 6'd0) | (timer_expired[vcc] & ~queue_valid[vcc]))
                         & ~in_flight[vcc] & queue_free;
  end

  always_comb begin
    move_request     = 1'b0;
    move_request_vcc = last_move_vcc;
    for (int step = VCC_COUNT; step >= 1; step--) begin
      if (closable[(int'(last_move_vcc) + step) % VCC_COUNT]) begin
        move_request     = stage_free;
        move_request_vcc = 2'((int'(last_move_vcc) + step) % VCC_COUNT);
      end
    end
  end

  // The move is decided one cycle ahead, so the wide select of the copy starts from a register.
  // The vcc state takes its own one-hot copy to keep the select's fanout off the read decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_here <= '0;
    end else begin
      for (int vcc = 0; vcc < VCC_COUNT; vcc++) begin
        move_here[vcc] <= move_request & (move_request_vcc == 2'(vcc));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move          <= 1'b0;
      move_vcc      <= 2'd0;
      move_fill     <= 6'd1;
      last_move_vcc <= 2'd0;
    end else begin
      move      <= move_request;
      move_vcc  <= move_request_vcc;
      move_fill <= fill[move_request_vcc[INDEX_BITS-1:0]];
      if (move_request) begin
        last_move_vcc <= move_request_vcc;
      end
    end
  end

  // header and queue of the decision's cycle
  // A VCC_CONFIG write may land in the copy cycle, so the phy whose queue was checked and the
  // vpi and vci are taken with the decision.
  always_ff @(posedge clk) begin
    move_phy <= cfg_vcc_phy[move_request_vcc[INDEX_BITS-1:0]];
    move_vpi <= cfg_vcc_vpi[move_request_vcc[INDEX_BITS-1:0]];
    move_vci <= cfg_vcc_vci[move_request_vcc[INDEX_BITS-1:0]];
  end

  assign move_header      = {4'd0, move_vpi, move_vci, 4'd0};
  assign move_start_field = {start_offset[move_vcc], sequence_bit[move_vcc[INDEX_BITS-1:0]],
                             ~^{start_offset[move_vcc], sequence_bit[move_vcc[INDEX_BITS-1:0]]}};

  assign move_assembly = assembly[move_vcc];

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (move_gated_clk)
  );

  always_ff @(posedge move_gated_clk) begin
    stage_queue   <= move_phy;
    stage_header  <= move_header;
    stage_payload[47] <= move_start_field;
    for (int octet = 1; octet < 48; octet++) begin
      stage_payload[47 - octet] <= (6'(octet) < move_fill) ? move_assembly[octet] : 8'd0;
    end
  end

  // vcc state
  // The timer is loaded in the cycle after the first octet's decision, one count short, so that
  // it still expires 16 x CU_TIMER + 1 cycles after that decision.
  logic [19:0] timer_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_length <= 20'd0;
    end else if (cfg_cu_timer == 16'd0) begin
      timer_length <= 20'd0;
    end else begin
      timer_length <= {cfg_cu_timer - 16'd1, 4'hf};
    end
  end

  for (genvar vcc = 0; vcc < VCC_COUNT; vcc++) begin : g_state
    logic fill_load;
    logic fill_clk;
    logic position_load;
    logic position_clk;
    logic start_offset_clk;
    logic timer_count_load;
    logic timer_count_clk;

    assign fill_load        = issue_here[vcc] | move_here[vcc];
    assign position_load    = issue_here[vcc] & ~segment_done[vcc];
    assign timer_count_load = timer_start[vcc] | (timer_running[vcc] & (timer_count[vcc] != 20'd0));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        started[vcc]       <= 1'b0;
        sequence_bit[vcc]  <= 1'b0;
        timer_running[vcc] <= 1'b0;
        timer_expired[vcc] <= 1'b0;
        timer_start[vcc]   <= 1'b0;
        popping[vcc]       <= 1'b0;
      end else begin
        timer_start[vcc] <= issue_here[vcc] & (space[vcc] == 6'd47);

        // the count reaches 0 in the next cycle
        if (move_here[vcc]) begin
          timer_expired[vcc] <= 1'b0;
        end else if (timer_start[vcc]) begin
          timer_expired[vcc] <= timer_length == 20'd0;
        end else begin
          timer_expired[vcc] <= timer_running[vcc] & (timer_count[vcc] <= 20'd1);
        end
        popping[vcc]     <= issue_here[vcc] & segment_done[vcc];

        if (issue_here[vcc]) begin
          started[vcc] <= ~segment_done[vcc];
        end

        if (timer_start[vcc]) begin
          timer_running[vcc] <= 1'b1;
        end

        if (move_here[vcc]) begin
          sequence_bit[vcc]  <= ~sequence_bit[vcc];
          timer_running[vcc] <= 1'b0;
        end
      end
    end

    // cell fill
    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_load),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
      if (!rst_n) begin
        space[vcc] <= 6'd47;
        fill[vcc]  <= 6'd1;
      end else begin
        space[vcc] <= move_here[vcc] ? 6'd47 : segment_space[vcc];
        fill[vcc]  <= move_here[vcc] ? 6'd1 : segment_end[vcc];
      end
    end

    // position in the head packet
    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (position_load),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        left[vcc]      <= 6'd0;
        word[vcc]      <= 3'd0;
        offset[vcc]    <= 3'd0;
        available[vcc] <= 4'd7;
      end else begin
        left[vcc] <= segment_left[vcc];
        if (segment_word_end[vcc]) begin
          word[vcc]      <= segment_word[vcc] + 3'd1;
          offset[vcc]    <= 3'd0;
          available[vcc] <= 4'd8;
        end else begin
          word[vcc]      <= segment_word[vcc];
          offset[vcc]    <= segment_offset_end[vcc];
          available[vcc] <= segment_available_end[vcc];
        end
      end
    end

    // the octets still to come of a straddling packet go into the next start field
    clock_gate u_start_offset_gate (
      .clk         (clk),
      .enable      (move_here[vcc]),
      .test_enable (scan_en),
      .gated_clk   (start_offset_clk)
    );

    always_ff @(posedge start_offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_offset[vcc] <= 6'd0;
      end else if (!started[vcc]) begin
        start_offset[vcc] <= 6'd0;
      end else if (left[vcc] > 6'd47) begin
        start_offset[vcc] <= 6'd47;
      end else begin
        start_offset[vcc] <= left[vcc];
      end
    end

    // timer
    clock_gate u_timer_count_gate (
      .clk         (clk),
      .enable      (timer_count_load),
      .test_enable (scan_en),
      .gated_clk   (timer_count_clk)
    );

    always_ff @(posedge timer_count_clk or negedge rst_n) begin
      if (!rst_n) begin
        timer_count[vcc] <= 20'd0;
      end else begin
        timer_count[vcc] <= timer_start[vcc] ? timer_length : timer_count[vcc] - 20'd1;
      end
    end
  end

  // fifo writes
  logic [15:0] stage_word;

  always_comb begin
    case (stage_index)
      5'd0:    stage_word = stage_header[31:16];
      5'd1:    stage_word = stage_header[15:0];
      5'd2:    stage_word = {atm_hec(stage_header), 8'd0};
      default: stage_word = 16'd0;
    endcase
    for (int pair = 0; pair < 24; pair++) begin
      if (stage_index == 5'(pair + 3)) begin
        stage_word = {stage_payload[47 - 2 * pair], stage_payload[46 - 2 * pair]};
      end
    end
  end

  // The commit goes out with the last word, and the next cell may be chosen in that cycle.
  // Its own queue stays blocked until the fifo's full flag has seen the commit.
  // stage_last (word 26 being written) is a register, set along with the index.
  assign stage_free = ((stage_state == STAGE_IDLE) | (stage_last & ~fifo_wr_flush)) & ~move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_state    <= STAGE_IDLE;
      stage_last     <= 1'b0;
      settle         <= 1'b0;
      settle_queue   <= 2'd0;
      fifo_wr_enable <= 1'b0;
      fifo_wr_commit <= 1'b0;
      cell_written   <= 1'b0;
      cell_padded    <= 1'b0;
    end else begin
      fifo_wr_enable <= 1'b0;
      fifo_wr_commit <= 1'b0;
      cell_written   <= 1'b0;
      cell_padded    <= move & (space[move_vcc] != 6'd0);
      settle         <= stage_last;
      stage_last     <= (stage_state == STAGE_WRITE) & ~fifo_wr_flush & (stage_index == 5'd25);

      // A flush puts the write pointers back to 0, so the cell is written again from word 0
      // once its queue has room.
      case (stage_state)
        STAGE_IDLE: begin
          if (move) begin
            stage_state <= STAGE_WRITE;
          end
        end
        STAGE_WAIT: begin
          if (!fifo_wr_flush && !fifo_wr_full[stage_queue]) begin
            stage_state <= STAGE_WRITE;
          end
        end
        STAGE_WRITE: begin
          if (fifo_wr_flush) begin
            stage_state <= STAGE_WAIT;
          end else begin
            fifo_wr_enable <= 1'b1;
            if (stage_last) begin
              fifo_wr_commit <= 1'b1;
              cell_written   <= 1'b1;
              settle_queue   <= stage_queue;
              stage_state    <= STAGE_IDLE;
            end
          end
        end
        default: begin
          stage_state <= STAGE_IDLE;
        end
      endcase
    end
  end

  // word index
  logic stage_index_load;
  logic stage_index_clk;

  assign stage_index_load = ((stage_state == STAGE_IDLE) & move)
                          | ((stage_state == STAGE_WAIT) & ~fifo_wr_flush & ~fifo_wr_full[stage_queue])
                          | ((stage_state == STAGE_WRITE) & ~fifo_wr_flush);

  clock_gate u_stage_index_gate (
    .clk         (clk),
    .enable      (stage_index_load),
    .test_enable (scan_en),
    .gated_clk   (stage_index_clk)
  );

  always_ff @(posedge stage_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_index <= 5'd0;
    end else if ((stage_state == STAGE_WRITE) && !stage_last) begin
      stage_index <= stage_index + 5'd1;
    end else begin
      stage_index <= 5'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (stage_last == ((stage_state == STAGE_WRITE) && (stage_index == 5'd26)));
    end
  end

  always_ff @(posedge clk) begin
    fifo_wr_queue <= stage_queue;
    fifo_wr_word  <= stage_index;
    fifo_wr_data  <= stage_word;
  end

  // committed cells in the fifo
  logic [3:0] cells_total;

  always_comb begin
    cells_total = 4'd0;
    for (int queue = 0; queue < 4; queue++) begin
      cells_total = cells_total + {2'd0, fifo_wr_cells[queue]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_fifo_cells <= 4'd0;
    end else begin
      tx_fifo_cells <= cells_total;
    end
  end

endmodule
