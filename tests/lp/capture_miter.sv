// ------------------------------------------------------------
// capture_miter.sv   released against gated buffer read side
// ------------------------------------------------------------

module capture_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  wr_ptr_gray,
  input  logic        closed,
  input  logic        issue,
  input  logic        clear,
  input  logic [31:0] read_word
);

  // ------------------------------------------------------------
  // Memory read port
  // ------------------------------------------------------------

  // The output register of the memory's port B loads only at a clock
  // edge with B_MEN and B_REN high, and holds otherwise. It has no reset
  // and starts at any value. The word read is left free.
  logic [31:0] ram_data;
  logic        released_read;

  always_ff @(posedge clk) begin
    if (released_read) begin
      ram_data <= read_word;
    end
  end

  // ------------------------------------------------------------
  // Both units on the same inputs
  // ------------------------------------------------------------

  logic [8:0]  released_rd_ptr_gray, lp_rd_ptr_gray;
  logic        lp_read;
  logic [7:0]  released_addr, lp_addr;
  logic [31:0] released_capture, lp_capture;
  logic [2:0]  released_fill, lp_fill;
  logic        released_empty, lp_empty;
  logic [8:0]  released_avail, lp_avail;
  logic        released_wr_zero, lp_wr_zero;
  logic        released_closed_sync, lp_closed_sync;

  rdc_buffer_rd_released u_released (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_ptr_gray (wr_ptr_gray),
    .closed      (closed),
    .rd_ptr_gray (released_rd_ptr_gray),
    .issue       (issue),
    .clear       (clear),
    .ram_read    (released_read),
    .ram_addr    (released_addr),
    .ram_data    (ram_data),
    .capture     (released_capture),
    .fill        (released_fill),
    .empty       (released_empty),
    .avail       (released_avail),
    .wr_zero     (released_wr_zero),
    .closed_sync (released_closed_sync)
  );

  rdc_buffer_rd u_lp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wr_ptr_gray (wr_ptr_gray),
    .closed      (closed),
    .rd_ptr_gray (lp_rd_ptr_gray),
    .issue       (issue),
    .clear       (clear),
    .ram_read    (lp_read),
    .ram_addr    (lp_addr),
    .ram_data    (ram_data),
    .capture     (lp_capture),
    .fill        (lp_fill),
    .empty       (lp_empty),
    .avail       (lp_avail),
    .wr_zero     (lp_wr_zero),
    .closed_sync (lp_closed_sync)
  );

  // ------------------------------------------------------------
  // Start in reset
  // ------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ------------------------------------------------------------
  // Read data landed since reset
  // ------------------------------------------------------------

  // The memory reads at the edge after ram_read is set, and its word is
  // in the capture register one edge later. The formatter port reads a
  // capture register only in the cycle after that edge, so only once a
  // word has landed since reset.
  logic        read_pending;
  logic        landed;
  logic [31:0] landed_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      landed       <= 1'b0;
    end else begin
      read_pending <= released_read;
      landed       <= landed | read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      landed_word <= ram_data;
    end
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------

  always_comb begin
    assert (lp_rd_ptr_gray == released_rd_ptr_gray);
    assert (lp_read == released_read);
    assert (lp_addr == released_addr);
    assert (lp_fill == released_fill);
    assert (lp_empty == released_empty);
    assert (lp_avail == released_avail);
    assert (lp_wr_zero == released_wr_zero);
    assert (lp_closed_sync == released_closed_sync);
    if (landed) begin
      assert (lp_capture == released_capture);
      assert (lp_capture == landed_word);
    end
  end

  // ------------------------------------------------------------
  // Invariant for the induction
  // ------------------------------------------------------------

  // Every register outside the capture path is shared by name. The
  // memory output holds the landed word until the next read.
  always_comb begin
    assert (u_lp.wr_bin_q == u_released.wr_bin_q);
    assert (u_lp.wr_zero_q == u_released.wr_zero_q);
    assert (u_lp.rd_ptr_q == u_released.rd_ptr_q);
    assert (u_lp.rd_gray_q == u_released.rd_gray_q);
    assert (u_lp.ram_read_q == u_released.ram_read_q);
    assert (u_lp.ram_addr_q == u_released.ram_addr_q);
    assert (u_lp.avail_q == u_released.avail_q);
    assert (u_lp.fill_q == u_released.fill_q);
    assert (u_lp.u_wr_ptr_sync.stage_q[0] == u_released.u_wr_ptr_sync.stage_q[0]);
    assert (u_lp.u_wr_ptr_sync.stage_q[1] == u_released.u_wr_ptr_sync.stage_q[1]);
    assert (u_lp.u_closed_sync.stage_q[0] == u_released.u_closed_sync.stage_q[0]);
    assert (u_lp.u_closed_sync.stage_q[1] == u_released.u_closed_sync.stage_q[1]);
    assert (u_lp.read_done_q == read_pending);
    if (landed && !read_pending) begin
      assert (ram_data == landed_word);
    end
  end

endmodule
