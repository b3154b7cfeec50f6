// Hit path of one superlayer. A hit is registered at the port, its drift time is
// looked up in the x-t table, and the word {tag, distance} waits in the write
// buffer of its bank (even or odd segment) until the bank has a free cycle. Each
// bank takes a track read first, then a buffered hit, then its scrubber, which
// clears words of stale or expired slots. A scrubber that has waited SCRUB_WAIT
// cycles on one word goes ahead of the buffer, so a pass ends under any traffic.
// After reset every word is cleared once.
module hit_writer (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             macro_rst_n,

  input  logic             hit_valid,
  input  logic [23:0]      hit_data,

  output logic             hit_seen,
  output logic [7:0]       hit_tag,
  input  logic [3:0][7:0]  slot_newest_tag,
  input  logic [3:0]       slot_expired,

  input  logic             hit_read,
  input  logic [7:0]       read_even_addr,
  input  logic [7:0]       read_odd_addr,
  output logic [15:0]      even_data,
  output logic [15:0]      odd_data,

  input  logic             xt_request,
  input  logic             xt_write,
  input  logic [7:0]       xt_address,
  input  logic [15:0]      xt_write_data,
  output logic             xt_accepted,
  output logic             xt_done,
  output logic [15:0]      xt_read_data,

  output logic             hit_drop,
  output logic             clearing
);

  localparam int DEPTH = 4;
  localparam logic [4:0] SCRUB_WAIT = 5'd24;

  typedef enum logic [2:0] {
    SCRUB_READY,
    SCRUB_ADDRESS,
    SCRUB_ACCESS,
    SCRUB_CHECK,
    SCRUB_WRITE
  } scrub_phase_t;

  // clearing after reset
  logic       clearing_q;
  logic [7:0] clear_address_q;

  always_ff @(posedge clk) begin
    if (!macro_rst_n) begin
      clearing_q <= 1'b1;
      clear_address_q <= 8'd0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'hFF) begin
        clearing_q <= 1'b0;
      end
    end
  end

  assign clearing = clearing_q;

  // hit pipeline: port, x-t address, x-t access, x-t data
  logic       accept;
  logic [2:0] stage_valid_q;
  logic [7:0] stage_tag_q [3];
  logic [6:0] stage_segment_q [3];
  logic       stage_odd_time_q [3];

  assign accept = hit_valid && !clearing_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid_q <= 3'b000;
    end else begin
      stage_valid_q <= {stage_valid_q[1:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag_q[0] <= hit_data[23:16];
    stage_segment_q[0] <= hit_data[15:9];
    stage_odd_time_q[0] <= hit_data[0];
    for (int i = 1; i < 3; i++) begin
      stage_tag_q[i] <= stage_tag_q[i-1];
      stage_segment_q[i] <= stage_segment_q[i-1];
      stage_odd_time_q[i] <= stage_odd_time_q[i-1];
    end
  end

  assign hit_seen = stage_valid_q[0];
  assign hit_tag = stage_tag_q[0];

  // x-t table port: hit lookup first, then the register file
  logic       xt_enable_q;
  logic       xt_write_q;
  logic       xt_read_q;
  logic [7:0] xt_address_q;
  logic       xt_grant;
  logic       xt_busy_q;
  logic [2:0] xt_pipe_q;

  assign xt_grant = xt_request && !xt_busy_q && !accept;
  assign xt_accepted = xt_busy_q;

  always_ff @(posedge clk) begin
    if (!macro_rst_n) begin
      xt_enable_q <= 1'b0;
      xt_write_q <= 1'b0;
      xt_read_q <= 1'b0;
    end else begin
      xt_enable_q <= accept || xt_grant;
      xt_write_q <= xt_grant && xt_write;
      xt_read_q <= accept || (xt_grant && !xt_write);
    end
  end

  always_ff @(posedge clk) begin
    xt_address_q <= accept ? hit_data[8:1] : xt_address;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xt_busy_q <= 1'b0;
      xt_pipe_q <= 3'b000;
    end else begin
      if (xt_grant) begin
        xt_busy_q <= 1'b1;
      end else if (!xt_request) begin
        xt_busy_q <= 1'b0;
      end
      xt_pipe_q <= {xt_pipe_q[1:0], xt_grant};
    end
  end

  assign xt_done = xt_pipe_q[2];

  // The register file holds xt_write_data steady for the whole request, so it
  // drives the data pins without a local copy.
  sram_256x16 u_xt (
    .clk        (clk),
    .enable     (xt_enable_q),
    .write      (xt_write_q),
    .read       (xt_read_q),
    .address    (xt_address_q),
    .write_data (xt_write_data),
    .read_data  (xt_read_data)
  );

  // drift distance of the hit
  logic [7:0]  distance;
  logic [21:0] incoming;

  assign distance = stage_odd_time_q[2] ? xt_read_data[15:8] : xt_read_data[7:0];
  assign incoming = {stage_tag_q[2], stage_segment_q[2][6:1], distance};

  // write buffers, scrubbers and bank ports
  logic [1:0]  drop;
  logic [1:0]  bank_enable_q;
  logic [1:0]  bank_write_q;
  logic [1:0]  bank_read_q;
  logic [7:0]  bank_address_q [2];
  logic [15:0] bank_data_q [2];
  logic [15:0] bank_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [21:0]     entry_q [DEPTH];
    logic [1:0]      head_q;
    logic [1:0]      tail_q;
    logic [2:0]      count_q;
    logic            pop;
    logic            push;
    logic [21:0]     head_entry;
    logic [7:0]      head_address;

    scrub_phase_t    phase_q;
    logic [7:0]      scrub_address_q;
    logic [7:0]      target_q;
    logic            cancel_q;
    logic [4:0]      wait_q;
    logic            waiting;
    logic            claim;
    logic            bank_open;
    logic            free;
    logic            stale;
    logic            scrub_write;
    logic            scrub_read;
    logic [1:0]      target_slot;
    logic [7:0]      word_tag;

    assign head_entry = entry_q[head_q];
    assign head_address = {head_entry[15:14], head_entry[13:8]};
    // A scrubber that has waited SCRUB_WAIT cycles on its word claims the bank from the buffer
    // for the word's read and write. The buffer then keeps its head for a cycle, and a hit that
    // finds it full is dropped.
    assign waiting = phase_q == SCRUB_READY || (phase_q == SCRUB_WRITE && !cancel_q);
    assign claim = waiting && wait_q == SCRUB_WAIT;
    assign bank_open = !clearing_q && !hit_read;
    assign pop = count_q != 3'd0 && bank_open && !claim;
    assign push = stage_valid_q[2] && stage_segment_q[2][0] == 1'(b) && (count_q != 3'(DEPTH) || pop);
    assign drop[b] = stage_valid_q[2] && stage_segment_q[2][0] == 1'(b) && !push;

    // buffer
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        head_q <= 2'd0;
        tail_q <= 2'd0;
        count_q <= 3'd0;
      end else begin
        if (pop) begin
          head_q <= head_q + 2'd1;
        end
        if (push) begin
          tail_q <= tail_q + 2'd1;
        end
        count_q <= count_q + 3'(push) - 3'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry_q[tail_q] <= incoming;
      end
    end

    // scrubber
    assign word_tag = bank_read_data[b][15:8];
    assign target_slot = target_q[7:6];
    assign free = bank_open && (count_q == 3'd0 || claim);
    assign stale = word_tag[1:0] == target_slot
                   && (word_tag != slot_newest_tag[target_slot] || slot_expired[target_slot]);
    assign scrub_write = free && !cancel_q
                         && ((phase_q == SCRUB_CHECK && stale) || phase_q == SCRUB_WRITE);
    assign scrub_read = free && phase_q == SCRUB_READY;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        phase_q <= SCRUB_READY;
        scrub_address_q <= 8'd0;
        target_q <= 8'd0;
        cancel_q <= 1'b0;
        wait_q <= 5'd0;
      end else begin
        if (waiting && !free && wait_q != SCRUB_WAIT) begin
          wait_q <= wait_q + 5'd1;
        end

        case (phase_q)
          SCRUB_READY: begin
            if (scrub_read) begin
              phase_q <= SCRUB_ADDRESS;
              target_q <= scrub_address_q;
              scrub_address_q <= scrub_address_q + 8'd1;
            end
          end
          SCRUB_ADDRESS: begin
            phase_q <= SCRUB_ACCESS;
          end
          SCRUB_ACCESS: begin
            phase_q <= SCRUB_CHECK;
          end
          SCRUB_CHECK: begin
            if (stale && !cancel_q && !free) begin
              phase_q <= SCRUB_WRITE;
            end else begin
              phase_q <= SCRUB_READY;
              wait_q <= 5'd0;
            end
          end
          default: begin
            if (cancel_q || free) begin
              phase_q <= SCRUB_READY;
              wait_q <= 5'd0;
            end
          end
        endcase

        // a hit written after the scrub read cancels the scrub write
        if (scrub_read) begin
          cancel_q <= 1'b0;
        end else if (pop && head_address == target_q && phase_q != SCRUB_READY) begin
          cancel_q <= 1'b1;
        end
      end
    end

    // bank port: clearing, track read, hit write, scrub write, scrub read
    always_ff @(posedge clk) begin
      if (!macro_rst_n) begin
        bank_enable_q[b] <= 1'b0;
        bank_write_q[b] <= 1'b0;
        bank_read_q[b] <= 1'b0;
      end else begin
        bank_enable_q[b] <= clearing_q || hit_read || pop || scrub_write || scrub_read;
        bank_write_q[b] <= clearing_q || pop || scrub_write;
        bank_read_q[b] <= !clearing_q && (hit_read || scrub_read);
      end
    end

    always_ff @(posedge clk) begin
      if (clearing_q) begin
        bank_address_q[b] <= clear_address_q;
        bank_data_q[b] <= {6'd0, ~clear_address_q[7:6], 8'd0};
      end else if (hit_read) begin
        bank_address_q[b] <= (b == 0) ? read_even_addr : read_odd_addr;
      end else if (pop) begin
        bank_address_q[b] <= head_address;
        bank_data_q[b] <= {head_entry[21:14], head_entry[7:0]};
      end else if (scrub_write) begin
        bank_address_q[b] <= target_q;
        bank_data_q[b] <= {6'd0, ~target_slot, 8'd0};
      end else begin
        bank_address_q[b] <= scrub_address_q;
      end
    end
  end

  sram_256x16 u_even_bank (
    .clk        (clk),
    .enable     (bank_enable_q[0]),
    .write      (bank_write_q[0]),
    .read       (bank_read_q[0]),
    .address    (bank_address_q[0]),
    .write_data (bank_data_q[0]),
    .read_data  (bank_read_data[0])
  );

  sram_256x16 u_odd_bank (
    .clk        (clk),
    .enable     (bank_enable_q[1]),
    .write      (bank_write_q[1]),
    .read       (bank_read_q[1]),
    .address    (bank_address_q[1]),
    .write_data (bank_data_q[1]),
    .read_data  (bank_read_data[1])
  );

  assign even_data = bank_read_data[0];
  assign odd_data = bank_read_data[1];

  // drop pulse for the register file
  logic drop_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= |drop;
    end
  end

  assign hit_drop = drop_q;

endmodule
