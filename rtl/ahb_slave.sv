// AHB-Lite slave. A word transfer is held in registers and passed to the core
// with a four-phase request and acknowledge handshake, with wait states until
// the acknowledge returns. Other sizes, and any transfer while the synchronized
// core-ready flag is low, end with a two-cycle ERROR response.
module ahb_slave (
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request,
  output logic [13:0] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    RESPOND,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  logic acknowledge_sync;
  logic ready_sync;

  // The acknowledge copy resets to 1, so that the first request after a reset of
  // this side waits until the core's acknowledge is seen low. The ready copy
  // also resets to 1 and settles in the same two cycles, before any request.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk   (ahb_clk),
    .rst_n (ahb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_ready (
    .clk   (ahb_clk),
    .rst_n (ahb_rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  state_t      state_q;
  state_t      state_next;
  logic        request_q;
  logic        request_next;
  logic        readyout_q;
  logic        response_q;
  logic        accepting;
  logic        transfer;
  logic        capture_address;
  logic        capture_data;
  logic        capture_response;
  logic [13:0] address_q;
  logic        write_q;
  logic [31:0] data_q;
  logic [31:0] read_data_q;

  assign accepting = state_q == IDLE || state_q == RESPOND || state_q == ERROR_LAST;
  assign transfer = accepting && ahb_hsel && ahb_hready && ahb_htrans[1];

  always_comb begin
    state_next = state_q;
    request_next = request_q;
    capture_address = 1'b0;
    capture_data = 1'b0;
    capture_response = 1'b0;
    case (state_q)
      DATA: begin
        if (!ready_sync) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_sync) begin
          capture_data = 1'b1;
          request_next = 1'b1;
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (acknowledge_sync) begin
          capture_response = 1'b1;
          request_next = 1'b0;
          state_next = response_error ? ERROR_FIRST : RESPOND;
        end else if (!ready_sync) begin
          request_next = 1'b0;
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (ahb_hsize != 3'b010 || !ready_sync) begin
          state_next = ERROR_FIRST;
        end else begin
          capture_address = 1'b1;
          state_next = DATA;
        end
      end
    endcase
  end

  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      readyout_q <= 1'b1;
      response_q <= 1'b0;
    end else begin
      state_q <= state_next;
      request_q <= request_next;
      readyout_q <= state_next == IDLE || state_next == RESPOND || state_next == ERROR_LAST;
      response_q <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
    end
  end

  // held registers of the crossing, without reset
  always_ff @(posedge ahb_clk) begin
    if (capture_address) begin
      address_q <= ahb_haddr[15:2];
      write_q <= ahb_hwrite;
    end
    if (capture_data) begin
      data_q <= ahb_hwdata;
    end
    if (capture_response) begin
      read_data_q <= response_data;
    end
  end

  assign request = request_q;
  assign request_address = address_q;
  assign request_write = write_q;
  assign request_data = data_q;

  assign ahb_hreadyout = readyout_q;
  assign ahb_hresp = response_q;
  assign ahb_hrdata = read_data_q;

endmodule
