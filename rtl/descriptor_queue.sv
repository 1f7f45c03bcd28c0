module descriptor_queue
  import wdma_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 cmd_valid,
  output logic                                 cmd_ready,
  input  logic [CMD_W-1:0]                     cmd_data,

  output logic [CHANNELS-1:0]                  desc_valid,
  input  logic [CHANNELS-1:0]                  desc_ready,
  output logic [CHANNELS-1:0][CHANNEL_DESC_W-1:0] desc_data,

  output logic [5:0]                           held_count
);

  localparam int ROW_W = 5;
  localparam int COUNT_W = 6;
  localparam int BANK_W = 46;
  localparam int HIGH_W = DESC_W - CMD_W;

  function automatic logic [CHANNELS-1:0] round_robin(
    input logic [CHANNELS-1:0] request,
    input logic [1:0]          last
  );
    logic [CHANNELS-1:0] grant;
    logic                found;
    logic [1:0]          index;
    grant = '0;
    found = 1'b0;
    for (int step = 1; step <= CHANNELS; step++) begin
      index = last + 2'(step);
      if (!found && request[index]) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [CHANNELS-1:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (onehot[i]) begin
        index = index | 2'(i);
      end
    end
    return index;
  endfunction

  // assembly
  logic                        beat_q;
  logic                        ready_q;
  logic [CMD_W-1:0]            low_q;
  logic [HIGH_W-1:0]           high_q;
  logic                        write_pending_q;
  logic [ROW_W-1:0]            alloc_row_q;

  // rows and lists
  logic [QUEUE_ENTRIES-1:0]    free_q;
  logic [ROW_W-1:0]            head_q [CHANNELS];
  logic [ROW_W-1:0]            tail_q [CHANNELS];
  logic [COUNT_W-1:0]          count_q [CHANNELS];
  logic [ROW_W-1:0]            next_q [QUEUE_ENTRIES];
  logic [COUNT_W-1:0]          held_q;

  // dispatch
  logic                        read_valid_q;
  logic [1:0]                  read_channel_q;
  logic [ROW_W-1:0]            read_row_q;
  logic [1:0]                  read_last_q;
  logic [CHANNELS-1:0]         out_valid_q;
  logic [ROW_W-1:0]            out_row_q [CHANNELS];
  logic [CHANNEL_DESC_W-1:0]   out_data_q [CHANNELS];

  // link side
  logic                        beat_take;
  logic                        beat0_take;
  logic                        beat1_take;
  logic [ROW_W-1:0]            first_free;
  logic [1:0]                  write_channel;

  always_comb begin
    beat_take = cmd_valid && ready_q;
    beat0_take = beat_take && !beat_q;
    beat1_take = beat_take && beat_q;
    first_free = '0;
    for (int r = QUEUE_ENTRIES - 1; r >= 0; r--) begin
      if (free_q[r]) begin
        first_free = ROW_W'(r);
      end
    end
    write_channel = low_q[1:0];
  end

  // channel side
  logic [CHANNELS-1:0]         out_take;
  logic [CHANNELS-1:0]         read_request;
  logic [CHANNELS-1:0]         read_grant;
  logic                        read_start;
  logic [1:0]                  read_channel;
  logic [ROW_W-1:0]            read_row;
  logic [QUEUE_ENTRIES-1:0]    release_mask;
  logic [QUEUE_ENTRIES-1:0]    reserve_mask;
  logic [QUEUE_ENTRIES-1:0]    free_next;
  logic [2:0]                  take_count;
  logic [QUEUE_ENTRIES-1:0]    first_free_mask;
  logic                        any_free;
  logic                        second_free;

  always_comb begin
    out_take = out_valid_q & desc_ready;
    for (int c = 0; c < CHANNELS; c++) begin
      read_request[c] = (count_q[c] != '0)
                        && !(read_valid_q && (read_channel_q == 2'(c)))
                        && (!out_valid_q[c] || desc_ready[c]);
    end
    read_grant = round_robin(read_request, read_last_q);
    read_start = !write_pending_q && (|read_request);
    read_channel = encode(read_grant);
    read_row = head_q[read_channel];

    release_mask = '0;
    take_count = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (out_take[c]) begin
        release_mask[out_row_q[c]] = 1'b1;
        take_count = take_count + 1'b1;
      end
    end
    reserve_mask = '0;
    if (beat0_take) begin
      reserve_mask[first_free] = 1'b1;
    end
    free_next = (free_q & ~reserve_mask) | release_mask;
    first_free_mask = '0;
    first_free_mask[first_free] = 1'b1;
    any_free = |free_q;
    second_free = |(free_q & ~first_free_mask);
  end

  // assembly registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 1'b0;
      ready_q <= 1'b0;
      write_pending_q <= 1'b0;
      free_q <= '1;
      held_q <= '0;
    end else begin
      if (beat_take) begin
        beat_q <= !beat_q;
      end
      // beat 1 always has its row, beat 0 needs a free one; cmd_valid only steers the last gates
      ready_q <= (beat_q ^ beat_take) || (beat0_take ? second_free : any_free) || (|release_mask);
      write_pending_q <= beat1_take;
      free_q <= free_next;
      held_q <= held_q + COUNT_W'(write_pending_q) - COUNT_W'(take_count);
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_take) begin
      low_q <= cmd_data;
      alloc_row_q <= first_free;
    end
    if (beat1_take) begin
      high_q <= cmd_data[HIGH_W-1:0];
    end
  end

  // lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        head_q[c] <= '0;
        tail_q[c] <= '0;
        count_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_pending_q && (write_channel == 2'(c))) begin
          if (count_q[c] == '0) begin
            head_q[c] <= alloc_row_q;
          end
          tail_q[c] <= alloc_row_q;
          count_q[c] <= count_q[c] + 1'b1;
        end else if (read_start && read_grant[c]) begin
          if (count_q[c] != COUNT_W'(1)) begin
            head_q[c] <= next_q[head_q[c]];
          end
          count_q[c] <= count_q[c] - 1'b1;
        end
      end
    end
  end

  // next-row fields change only when a descriptor is appended
  logic link_enable;
  logic link_clk;
  logic [ROW_W-1:0] link_tail;

  assign link_tail = tail_q[write_channel];
  assign link_enable = write_pending_q && (count_q[write_channel] != '0);

  clock_gate u_gate_queue_links (
    .clk       (clk),
    .enable    (link_enable),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk) begin
    if (link_enable) begin
      next_q[link_tail] <= alloc_row_q;
    end
  end

  // macros, one row per descriptor
  logic                        ram_enable;
  logic [ROW_W-1:0]            ram_address;
  logic [DESC_W-1:0]           ram_write_row;
  // the channel field is read back but not passed on
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DESC_W-1:0]           ram_read_row;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_enable = write_pending_q || read_start;
  assign ram_address = write_pending_q ? alloc_row_q : read_row;
  assign ram_write_row = {high_q, low_q};

  sram_1p_32x46 u_queue_ram0 (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (write_pending_q),
    .address      (ram_address),
    .write_data   (ram_write_row[0*BANK_W +: BANK_W]),
    .read_data    (ram_read_row[0*BANK_W +: BANK_W])
  );

  sram_1p_32x46 u_queue_ram1 (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (write_pending_q),
    .address      (ram_address),
    .write_data   (ram_write_row[1*BANK_W +: BANK_W]),
    .read_data    (ram_read_row[1*BANK_W +: BANK_W])
  );

  sram_1p_32x46 u_queue_ram2 (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (write_pending_q),
    .address      (ram_address),
    .write_data   (ram_write_row[2*BANK_W +: BANK_W]),
    .read_data    (ram_read_row[2*BANK_W +: BANK_W])
  );

  sram_1p_32x46 u_queue_ram3 (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (write_pending_q),
    .address      (ram_address),
    .write_data   (ram_write_row[3*BANK_W +: BANK_W]),
    .read_data    (ram_read_row[3*BANK_W +: BANK_W])
  );

  // dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_channel_q <= '0;
      read_last_q <= '0;
      out_valid_q <= '0;
    end else begin
      read_valid_q <= read_start;
      if (read_start) begin
        read_channel_q <= read_channel;
        read_last_q <= read_channel;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (read_valid_q && (read_channel_q == 2'(c))) begin
          out_valid_q[c] <= 1'b1;
        end else if (out_take[c]) begin
          out_valid_q[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_row_q <= read_row;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (read_valid_q && (read_channel_q == 2'(c))) begin
        out_row_q[c] <= read_row_q;
        out_data_q[c] <= ram_read_row[DESC_W-1:2];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      desc_valid[c] = out_valid_q[c];
      desc_data[c] = out_data_q[c];
    end
  end

  assign cmd_ready = ready_q;
  assign held_count = held_q;

endmodule
