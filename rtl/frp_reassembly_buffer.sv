// ============================================================================
// frp_reassembly_buffer.sv
// Four gated flit banks with write and read crossbars
// ============================================================================

module frp_reassembly_buffer
  import frp_pkg::*;
(
  input  logic         clock,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data
);

  logic [BANK_COUNT-1:0]        write_request;
  logic [BANK_COUNT-1:0]        read_request;
  logic [BANK_COUNT-1:0]        write_clock;
  logic [BANK_COUNT-1:0]        read_clock;
  logic [BANK_COUNT-1:0][127:0] bank_data;

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : gen_bank

    assign write_request[bank] = write_valid && (write_bank == 2'(bank));
    assign read_request[bank]  = read_valid && (read_bank == 2'(bank));

    frp_clock_gate u_write_gate (
      .clock       (clock),
      .enable      (write_request[bank]),
      .test_enable (scan_en),
      .gated_clock (write_clock[bank])
    );

    frp_clock_gate u_read_gate (
      .clock       (clock),
      .enable      (read_request[bank]),
      .test_enable (scan_en),
      .gated_clock (read_clock[bank])
    );

    // Flit bits 63:0
    frp_sram_128x64 u_low (
      .write_clock   (write_clock[bank]),
      .write_enable  (write_request[bank]),
      .write_address (write_address),
      .write_data    (write_data[63:0]),
      .read_clock    (read_clock[bank]),
      .read_enable   (read_request[bank]),
      .read_address  (read_address),
      .read_data     (bank_data[bank][63:0])
    );

    // Flit bits 127:64
    frp_sram_128x64 u_high (
      .write_clock   (write_clock[bank]),
      .write_enable  (write_request[bank]),
      .write_address (write_address),
      .write_data    (write_data[127:64]),
      .read_clock    (read_clock[bank]),
      .read_enable   (read_request[bank]),
      .read_address  (read_address),
      .read_data     (bank_data[bank][127:64])
    );

  end

  // ==========================================================================
  // Read crossbar
  // ==========================================================================

  logic [1:0] read_bank_q;

  always_ff @(posedge clock) begin
    if (read_valid) begin
      read_bank_q <= read_bank;
    end
  end

  assign read_data = bank_data[read_bank_q];

endmodule
