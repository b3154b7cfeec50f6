// Queue of accepted tracks. A track is stamped with the cycle counter and goes
// straight to the head register when nothing waits before it, otherwise into the
// 64-entry SRAM FIFO. The SRAM word after the head is prefetched into the
// wrapper's capture register, so the head is refilled one cycle after a take.
module track_queue (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        macro_rst_n,
  input  logic        core_ready,

  input  logic        track_valid,
  input  logic [63:0] track_data,
  output logic        track_ready,

  output logic        head_valid,
  output logic [63:0] head_track,
  input  logic        head_take,

  output logic [15:0] timestamp,
  output logic        head_old,
  output logic [6:0]  queue_count
);

  localparam logic [6:0] CAPACITY = 7'd65;

  logic [15:0] timestamp_q;
  logic        ready_q;
  logic [6:0]  occupancy_q;
  logic [63:0] input_q;
  logic        input_bypass_q;
  logic        deferred_q;
  logic [5:0]  write_pointer_q;
  logic [5:0]  read_pointer_q;
  logic [6:0]  ram_count_q;
  logic        flight_q;
  logic        capture_valid_q;
  logic        head_valid_q;
  logic [63:0] head_q;
  logic        ram_enable_q;
  logic        ram_write_q;
  logic        ram_read_q;
  logic [5:0]  ram_address_q;
  logic [63:0] ram_read_data;

  logic        accepted_q;
  logic        accept;
  logic        head_free;
  logic        capture_to_head;
  logic        downstream_empty;
  logic        bypass_open;
  logic        read_issue;
  logic        write_waiting;
  logic        write_go;
  logic [6:0]  occupancy_now;
  logic        room_for_one;
  logic        room_for_two;
  logic [5:0]  write_pointer_next;

  assign head_free = !head_valid_q || head_take;
  assign capture_to_head = capture_valid_q && head_free;
  assign downstream_empty = ram_count_q == 7'd0 && !ram_write_q && !ram_read_q && !flight_q
                            && !capture_valid_q && !input_bypass_q && !deferred_q;
  assign bypass_open = downstream_empty && head_free;

  // The prefetch read wins the SRAM cycle. A write that meets it waits one cycle
  // in the input register, and track_ready is dropped for that cycle.
  assign read_issue = ram_count_q != 7'd0 && !ram_read_q && !flight_q && !deferred_q
                      && (!capture_valid_q || capture_to_head);
  assign write_waiting = !bypass_open && !read_issue;

  // track_valid arrives late in the cycle, so it only selects between results
  // formed from registers. The counters follow one cycle later, from registered
  // copies of accept and of the SRAM write.
  assign accept = track_valid && ready_q;
  assign write_go = deferred_q || (accept && write_waiting);
  assign write_pointer_next = write_pointer_q + 6'd1;

  assign occupancy_now = occupancy_q + 7'(accepted_q) - 7'(head_take);
  assign room_for_one = occupancy_now < CAPACITY;
  assign room_for_two = occupancy_now < CAPACITY - 7'd1;

  // cycle counter for the stamps
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timestamp_q <= 16'd0;
    end else begin
      timestamp_q <= timestamp_q + 16'd1;
    end
  end

  // The 16-bit stamps wrap, so we also count the passes of the counter through a multiple of
  // 2^15 that each waiting track has seen. The tracks wait in order of acceptance, so the ones
  // that have seen one pass, or two, are always the oldest few, and two counts describe them all.
  // Two passes mean an age above 2^15, beyond any RETENTION value, and with fewer the 16-bit age
  // is exact.
  logic       pass_now;
  logic [6:0] waiting;
  logic [6:0] seen_one_q;
  logic [6:0] seen_two_q;

  assign pass_now = timestamp_q[14:0] == 15'd0;
  assign waiting = occupancy_q + 7'(accepted_q);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen_one_q <= 7'd0;
      seen_two_q <= 7'd0;
    end else if (pass_now) begin
      seen_one_q <= waiting - 7'(head_take);
      seen_two_q <= seen_one_q - 7'(head_take && seen_one_q != 7'd0);
    end else begin
      seen_one_q <= seen_one_q - 7'(head_take && seen_one_q != 7'd0);
      seen_two_q <= seen_two_q - 7'(head_take && seen_two_q != 7'd0);
    end
  end

  assign head_old = seen_two_q != 7'd0 || (pass_now && seen_one_q != 7'd0);

  // input register, also the SRAM write data
  always_ff @(posedge clk) begin
    if (accept) begin
      input_q <= {track_data[63:58], timestamp_q, track_data[41:0]};
    end
  end

  // queue state
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
      accepted_q <= 1'b0;
      occupancy_q <= 7'd0;
      input_bypass_q <= 1'b0;
      deferred_q <= 1'b0;
      write_pointer_q <= 6'd0;
      read_pointer_q <= 6'd0;
      ram_count_q <= 7'd0;
      flight_q <= 1'b0;
      capture_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      if (accept) begin
        ready_q <= core_ready && room_for_two && (bypass_open || !read_issue);
      end else begin
        ready_q <= core_ready && room_for_one;
      end
      accepted_q <= accept;
      occupancy_q <= occupancy_now;
      input_bypass_q <= accept && bypass_open;
      deferred_q <= accept && !bypass_open && read_issue;
      if (write_go) begin
        write_pointer_q <= write_pointer_next;
      end
      if (read_issue) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      ram_count_q <= ram_count_q + 7'(ram_write_q) - 7'(read_issue);
      flight_q <= ram_read_q;
      capture_valid_q <= flight_q || (capture_valid_q && !capture_to_head);
      if (capture_to_head || input_bypass_q) begin
        head_valid_q <= 1'b1;
      end else if (head_take) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (capture_to_head) begin
      head_q <= ram_read_data;
    end else if (input_bypass_q) begin
      head_q <= input_q;
    end
  end

  // SRAM port
  always_ff @(posedge clk) begin
    if (!macro_rst_n) begin
      ram_enable_q <= 1'b0;
      ram_write_q <= 1'b0;
      ram_read_q <= 1'b0;
    end else begin
      ram_enable_q <= write_go || read_issue;
      ram_write_q <= write_go;
      ram_read_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    ram_address_q <= write_go ? write_pointer_q : read_pointer_q;
  end

  sram_64x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable_q),
    .write      (ram_write_q),
    .read       (ram_read_q),
    .address    (ram_address_q),
    .write_data (input_q),
    .read_data  (ram_read_data)
  );

  assign track_ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_track = head_q;
  assign timestamp = timestamp_q;
  assign queue_count = occupancy_q;

endmodule
