// ============================================================================
// tile_queue.sv    Two-entry tile command queue with address calculation
// ============================================================================

module tile_queue (
  input  logic        clock,
  input  logic        logic_reset,
  input  logic        scan_enable,
  input  logic        cfg_logic_reset,

  // Tile command from the cfg domain
  input  logic        command_request,
  output logic        command_acknowledge,
  output logic        command_accepted,
  input  logic [7:0]  command_tile_x,
  input  logic [7:0]  command_tile_y,
  input  logic [39:6] command_luma_base,
  input  logic [39:6] command_chroma_base,
  input  logic [15:6] command_pitch,

  // Queue head
  output logic        head_valid,
  output logic [7:0]  head_tile_x,
  output logic [7:0]  head_tile_y,
  output logic [39:6] head_luma_addr,
  output logic [39:6] head_chroma_addr,
  output logic [15:6] head_pitch,
  input  logic        head_pop,

  output logic [1:0]  queue_count
);

  // Entries
  logic [1:0]        entry_valid;
  logic [1:0]        entry_ready;
  logic [1:0][7:0]   entry_tile_x;
  logic [1:0][7:0]   entry_tile_y;
  logic [1:0][39:6]  entry_luma_addr;
  logic [1:0][39:6]  entry_chroma_addr;
  logic [1:0][15:6]  entry_pitch;
  logic              write_pointer;
  logic              read_pointer;

  // Address calculation
  logic              compute_busy;
  logic [2:0]        compute_step;
  logic              compute_slot;
  logic [7:0]        compute_tile_x;
  logic [15:6]       compute_pitch;
  logic [39:6]       compute_luma;
  logic [39:6]       compute_chroma;
  logic [7:0]        multiplier;
  logic [17:0]       product;
  logic              luma_carry;
  logic              chroma_carry;

  // ==========================================================================
  // Command intake
  // ==========================================================================

  // A request is a difference between the cfg toggle and the acknowledge.
  // It waits while an earlier entry is still being calculated, and the
  // entry being calculated counts as taken when room is tested.
  logic request_take;
  logic room;
  logic push;

  assign request_take = command_request != command_acknowledge && !cfg_logic_reset && !compute_busy;
  assign room         = !entry_valid[write_pointer];
  assign push         = request_take && room;

  always_ff @(posedge clock) begin
    if (logic_reset || cfg_logic_reset) begin
      command_acknowledge <= 1'b0;
      command_accepted    <= 1'b0;
    end
    else if (request_take) begin
      command_acknowledge <= command_request;
      command_accepted    <= room;
    end
  end

  // ==========================================================================
  // Address calculation
  // ==========================================================================

  // The row product ty * pitch/64 is formed two multiplier bits a cycle,
  // most significant first. It is then added to the bases in two cycles,
  // bits 28:6 with the column and then the carry into bits 39:29, to keep
  // each adder short. The unit keeps its own copy of the operands so that
  // no entry select sits in front of the adders.
  logic [17:0]  partial_product;
  logic [17:0]  product_next;
  logic         compute_low;
  logic         compute_high;
  logic [23:0]  luma_low_sum;
  logic [23:0]  chroma_low_sum;
  logic [39:29] luma_high_sum;
  logic [39:29] chroma_high_sum;

  assign partial_product = (multiplier[7] ? {7'b0, compute_pitch, 1'b0} : 18'b0)
                         + (multiplier[6] ? {8'b0, compute_pitch} : 18'b0);
  assign product_next    = {product[15:0], 2'b00} + partial_product;
  assign compute_low     = compute_step == 3'd4;
  assign compute_high    = compute_step == 3'd5;

  // Row offsets of 32 ty luma rows and 16 ty chroma rows, in 64-byte units
  assign luma_low_sum    = {1'b0, compute_luma[28:6]} + {1'b0, product, 5'b0} + {16'b0, compute_tile_x};
  assign chroma_low_sum  = {1'b0, compute_chroma[28:6]} + {2'b0, product, 4'b0} + {16'b0, compute_tile_x};
  assign luma_high_sum   = compute_luma[39:29] + {10'b0, luma_carry};
  assign chroma_high_sum = compute_chroma[39:29] + {10'b0, chroma_carry};

  // The calculation's registers change only on a reset, a push or while
  // the calculation runs, and are clocked only then
  logic compute_clock;

  clock_gate compute_gate (
    .clock       (clock),
    .enable      (logic_reset || push || compute_busy),
    .test_enable (scan_enable),
    .gated_clock (compute_clock)
  );

  always_ff @(posedge compute_clock) begin
    if (logic_reset) begin
      compute_busy   <= 1'b0;
      compute_step   <= '0;
      compute_slot   <= 1'b0;
      compute_tile_x <= '0;
      compute_pitch  <= '0;
      compute_luma   <= '0;
      compute_chroma <= '0;
      multiplier     <= '0;
      product        <= '0;
      luma_carry     <= 1'b0;
      chroma_carry   <= 1'b0;
    end
    else if (push) begin
      compute_busy   <= 1'b1;
      compute_step   <= '0;
      compute_slot   <= write_pointer;
      compute_tile_x <= command_tile_x;
      compute_pitch  <= command_pitch;
      compute_luma   <= command_luma_base;
      compute_chroma <= command_chroma_base;
      multiplier     <= command_tile_y;
      product        <= '0;
    end
    else if (compute_busy) begin
      compute_step <= compute_step + 3'd1;
      multiplier   <= {multiplier[5:0], 2'b00};

      if (compute_high)
        compute_busy <= 1'b0;

      if (compute_low) begin
        compute_luma[28:6]   <= luma_low_sum[22:0];
        compute_chroma[28:6] <= chroma_low_sum[22:0];
        luma_carry           <= luma_low_sum[23];
        chroma_carry         <= chroma_low_sum[23];
      end
      else if (!compute_high)
        product <= product_next;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic pop;
  logic compute_finish;

  assign pop            = head_pop && head_valid;
  assign compute_finish = compute_busy && compute_high;

  always_ff @(posedge clock) begin
    if (logic_reset) begin
      entry_valid   <= '0;
      entry_ready   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end
    else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        entry_ready[write_pointer] <= 1'b0;
        write_pointer              <= !write_pointer;
      end

      if (compute_finish)
        entry_ready[compute_slot] <= 1'b1;

      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        entry_ready[read_pointer] <= 1'b0;
        read_pointer              <= !read_pointer;
      end
    end
  end

  // Each entry's fields are clocked only when they are written: the
  // command's fields at the push and the addresses when the calculation
  // ends. A reset opens both gates, so the entries clear as before.
  for (genvar entry = 0; entry < 2; entry++) begin : entry_fields
    logic field_clock;
    logic address_clock;

    clock_gate field_gate (
      .clock       (clock),
      .enable      (logic_reset || (push && (write_pointer == 1'(entry)))),
      .test_enable (scan_enable),
      .gated_clock (field_clock)
    );

    clock_gate address_gate (
      .clock       (clock),
      .enable      (logic_reset || (compute_finish && (compute_slot == 1'(entry)))),
      .test_enable (scan_enable),
      .gated_clock (address_clock)
    );

    always_ff @(posedge field_clock) begin
      if (logic_reset) begin
        entry_tile_x[entry] <= '0;
        entry_tile_y[entry] <= '0;
        entry_pitch[entry]  <= '0;
      end
      else begin
        entry_tile_x[entry] <= command_tile_x;
        entry_tile_y[entry] <= command_tile_y;
        entry_pitch[entry]  <= command_pitch;
      end
    end

    always_ff @(posedge address_clock) begin
      if (logic_reset) begin
        entry_luma_addr[entry]   <= '0;
        entry_chroma_addr[entry] <= '0;
      end
      else begin
        entry_luma_addr[entry]   <= {luma_high_sum, compute_luma[28:6]};
        entry_chroma_addr[entry] <= {chroma_high_sum, compute_chroma[28:6]};
      end
    end
  end

  // ==========================================================================
  // Head and occupancy
  // ==========================================================================

  assign head_valid       = entry_valid[read_pointer] && entry_ready[read_pointer];
  assign head_tile_x      = entry_tile_x[read_pointer];
  assign head_tile_y      = entry_tile_y[read_pointer];
  assign head_luma_addr   = entry_luma_addr[read_pointer];
  assign head_chroma_addr = entry_chroma_addr[read_pointer];
  assign head_pitch       = entry_pitch[read_pointer];

  assign queue_count = {entry_valid[0] && entry_valid[1], entry_valid[0] != entry_valid[1]};

endmodule
