module utopia_rx_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] utopia_rx_data,
  input  logic        utopia_rx_prty,
  input  logic        utopia_rx_soc,
  input  logic        utopia_rx_clav,
  output logic        utopia_rx_enb_n,
  output logic [4:0]  utopia_rx_addr,
  output logic        fifo_wr_enable,
  output logic [4:0]  fifo_wr_word,
  output logic [15:0] fifo_wr_data,
  output logic        fifo_wr_commit,
  input  logic [3:0]  fifo_wr_cells,
  output logic        cell_active
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_SELECT,
    PORT_RECEIVE
  } port_state_t;

  port_state_t state;
  logic [4:0]  transfer_count;
  logic [1:0]  selected_phy;
  logic [1:0]  poll_phy;
  logic [1:0]  poll_phy_d1;
  logic [1:0]  poll_phy_d2;
  logic        poll_valid_d1;
  logic        poll_valid_d2;
  logic        address_is_poll;
  logic        answer_taken;
  logic [3:0]  cell_ready;
  logic [1:0]  pending_cells;
  logic [1:0]  pending_next;
  logic [1:0]  cells_unsampled;
  logic        select_point;
  logic        room;
  logic        choose;
  logic [1:0]  choice;
  logic        choice_found;
  logic [1:0]  candidate;
  logic        transfer_count_load;
  logic        transfer_count_clk;

  logic [15:0] data_in;
  logic        prty_in;
  logic        soc_in;
  logic        clav_in;
  logic        enable_d1;
  logic        word_valid;
  logic [4:0]  word_index;
  logic        word_bad;
  logic        cell_bad;
  logic [1:0]  cell_phy;
  logic        status_write;
  logic        commit_d1;
  logic        word_clk;

  // poll answers
  // answers about the phy being selected or received describe the cell already taken, so
  // they are ignored until that phy is polled again after its cell
  assign address_is_poll = (utopia_rx_addr[4:2] == 3'd0)
                         && ((state == PORT_IDLE)
                             || ((state == PORT_RECEIVE) && (utopia_rx_addr[1:0] != selected_phy)));
  assign answer_taken = poll_valid_d2 && !((state != PORT_IDLE) && (poll_phy_d2 == selected_phy));

  // next phy, round robin after the last one selected
  always_comb begin
    choice = selected_phy;
    choice_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = 2'(selected_phy + 2'(step));
      if (!choice_found && cell_ready[candidate]) begin
        choice = candidate;
        choice_found = 1'b1;
      end
    end
  end

  // a new cell needs a free slot besides the cells selected and not yet committed
  assign room = (5'(fifo_wr_cells) + 5'(pending_cells)) < 5'd8;
  assign select_point = (state == PORT_IDLE) || ((state == PORT_RECEIVE) && (transfer_count == 5'd26));
  assign choose = select_point && choice_found && room;
  assign pending_next = pending_cells + 2'(choose) - 2'(fifo_wr_commit);
  assign cells_unsampled = 2'(choose) + 2'(state == PORT_SELECT);

  // poll, select and enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      selected_phy <= 2'd0;
      poll_phy <= 2'd0;
      poll_phy_d1 <= 2'd0;
      poll_phy_d2 <= 2'd0;
      poll_valid_d1 <= 1'b0;
      poll_valid_d2 <= 1'b0;
      cell_ready <= 4'd0;
      pending_cells <= 2'd0;
      utopia_rx_enb_n <= 1'b1;
      utopia_rx_addr <= 5'h1F;
    end else begin
      poll_phy <= poll_phy + 2'd1;
      poll_phy_d1 <= utopia_rx_addr[1:0];
      poll_phy_d2 <= poll_phy_d1;
      poll_valid_d1 <= address_is_poll;
      poll_valid_d2 <= poll_valid_d1;
      pending_cells <= pending_next;

      if (answer_taken) begin
        cell_ready[poll_phy_d2] <= clav_in;
      end
      if (choose) begin
        cell_ready[choice] <= 1'b0;
      end

      if (choose) begin
        state <= PORT_SELECT;
        selected_phy <= choice;
        utopia_rx_addr <= {3'd0, choice};
        utopia_rx_enb_n <= 1'b1;
      end else begin
        utopia_rx_addr <= {3'd0, poll_phy};
        case (state)
          PORT_SELECT: begin
            state <= PORT_RECEIVE;
            utopia_rx_enb_n <= 1'b0;
          end
          PORT_RECEIVE: begin
            if (transfer_count == 5'd26) begin
              state <= PORT_IDLE;
              utopia_rx_enb_n <= 1'b1;
            end else begin
              utopia_rx_enb_n <= 1'b0;
            end
          end
          default: begin
            utopia_rx_enb_n <= 1'b1;
          end
        endcase
      end
    end
  end

  // transfer count
  // A cell can only be chosen in idle or on the last transfer, so the count needs no term of choose.
  assign transfer_count_load = (state == PORT_SELECT)
                             || ((state == PORT_RECEIVE) && (transfer_count != 5'd26));

  clock_gate u_transfer_count_gate (
    .clk         (clk),
    .enable      (transfer_count_load),
    .test_enable (scan_en),
    .gated_clk   (transfer_count_clk)
  );

  always_ff @(posedge transfer_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_count <= 5'd0;
    end else if (state == PORT_SELECT) begin
      transfer_count <= 5'd0;
    end else begin
      transfer_count <= transfer_count + 5'd1;
    end
  end

  // input registers
  always_ff @(posedge clk) begin
    data_in <= utopia_rx_data;
    prty_in <= utopia_rx_prty;
    soc_in <= utopia_rx_soc;
  end

  // word capture, two cycles after enb_n
  assign word_bad = !(^{data_in, prty_in}) || (soc_in != (word_index == 5'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clav_in <= 1'b0;
      enable_d1 <= 1'b0;
      word_valid <= 1'b0;
      cell_phy <= 2'd0;
      status_write <= 1'b0;
      commit_d1 <= 1'b0;
    end else begin
      clav_in <= utopia_rx_clav;
      enable_d1 <= !utopia_rx_enb_n;
      word_valid <= enable_d1;
      status_write <= word_valid && (word_index == 5'd26);
      commit_d1 <= fifo_wr_commit;

      if (word_valid && (word_index == 5'd0)) begin
        cell_phy <= selected_phy;
      end
    end
  end

  // cell in progress, for the core's flush count
  // A cell counts from the edge at which the PHY samples enb_n low, the one after the edge that
  // drives it, because a stop before then moves no word. The flag is held two cycles past the
  // commit, so the core sees either the flag or the cell. The reset clears it at the next edge,
  // not at once, so a cell taken just before a port reset stays visible to the core's synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_active <= 1'b0;
    end else begin
      cell_active <= (pending_next > cells_unsampled) || fifo_wr_commit || commit_d1;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 5'd0;
      cell_bad <= 1'b0;
    end else begin
      cell_bad <= ((word_index != 5'd0) && cell_bad) || word_bad;
      word_index <= (word_index == 5'd26) ? 5'd0 : word_index + 5'd1;
    end
  end

  // fifo write, status word last
  assign fifo_wr_enable = word_valid || status_write;
  assign fifo_wr_word = status_write ? 5'd27 : word_index;
  assign fifo_wr_data = status_write ? {cell_bad, 13'd0, cell_phy} : data_in;
  assign fifo_wr_commit = status_write;

endmodule
