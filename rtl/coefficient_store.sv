// Coefficient table, 192 bits a word in three 64-bit banks. A track read takes
// all three banks in its cycle. A register-file access uses one bank, half a word
// at a time through the bit mask, in a cycle without a track read.
module coefficient_store (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         macro_rst_n,

  input  logic         coef_read,
  input  logic [7:0]   coef_read_addr,
  output logic [191:0] coef_data,

  input  logic         table_request,
  input  logic         table_write,
  input  logic [7:0]   table_address,
  input  logic [2:0]   table_word,
  input  logic [31:0]  table_write_data,
  output logic         table_accepted,
  output logic         table_done,
  output logic [31:0]  table_read_data
);

  logic [2:0] enable_q;
  logic [2:0] write_q;
  logic [2:0] read_q;
  logic [7:0] address_q;
  logic [1:0] half_q;
  logic       busy_q;
  logic [2:0] pipe_q;
  logic [2:0] word_q;
  logic [2:0] bank_select;
  logic       table_grant;

  assign table_grant = table_request && !busy_q && !coef_read;
  assign table_accepted = busy_q;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_select[b] = table_word[2:1] == 2'(b);
    end
  end

  // bank ports: track read first
  always_ff @(posedge clk) begin
    if (!macro_rst_n) begin
      enable_q <= 3'd0;
      write_q <= 3'd0;
      read_q <= 3'd0;
    end else begin
      enable_q <= {3{coef_read}} | ({3{table_grant}} & bank_select);
      write_q <= {3{table_grant && table_write}} & bank_select;
      read_q <= {3{coef_read}} | ({3{table_grant && !table_write}} & bank_select);
    end
  end

  always_ff @(posedge clk) begin
    address_q <= coef_read ? coef_read_addr : table_address;
    half_q <= {table_word[0], !table_word[0]};
  end

  // register-file access in flight
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
      pipe_q <= 3'd0;
    end else begin
      if (table_grant) begin
        busy_q <= 1'b1;
      end else if (!table_request) begin
        busy_q <= 1'b0;
      end
      pipe_q <= {pipe_q[1:0], table_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (table_grant) begin
      word_q <= table_word;
    end
  end

  // The register file holds table_write_data for the whole request, so it drives
  // the data pins of all three banks directly.
  sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (enable_q[0]),
    .write      (write_q[0]),
    .read       (read_q[0]),
    .address    (address_q),
    .write_data ({2{table_write_data}}),
    .write_mask ({{32{half_q[1]}}, {32{half_q[0]}}}),
    .read_data  (coef_data[63:0])
  );

  sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (enable_q[1]),
    .write      (write_q[1]),
    .read       (read_q[1]),
    .address    (address_q),
    .write_data ({2{table_write_data}}),
    .write_mask ({{32{half_q[1]}}, {32{half_q[0]}}}),
    .read_data  (coef_data[127:64])
  );

  sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (enable_q[2]),
    .write      (write_q[2]),
    .read       (read_q[2]),
    .address    (address_q),
    .write_data ({2{table_write_data}}),
    .write_mask ({{32{half_q[1]}}, {32{half_q[0]}}}),
    .read_data  (coef_data[191:128])
  );

  assign table_done = pipe_q[2];

  // half word for the register file
  always_comb begin
    case (word_q)
      3'd1: table_read_data = coef_data[63:32];
      3'd2: table_read_data = coef_data[95:64];
      3'd3: table_read_data = coef_data[127:96];
      3'd4: table_read_data = coef_data[159:128];
      3'd5: table_read_data = coef_data[191:160];
      default: table_read_data = coef_data[31:0];
    endcase
  end

endmodule
