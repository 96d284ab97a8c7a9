// Read store: one SRAM per partition, two slots each, intake writes first
module lre_read_store (
  input  logic              clk,

  input  logic              write_valid,
  input  logic [2:0]        write_slot,
  input  logic [6:0]        write_word,
  input  logic [255:0]      write_data,

  input  logic [3:0]        read_request,
  input  logic [3:0][7:0]   read_address,
  output logic [3:0]        read_grant,
  output logic [3:0][255:0] read_data
);

  for (genvar p = 0; p < 4; p++) begin : g_bank
    logic       bank_write;
    logic [7:0] bank_address;

    assign bank_write = write_valid & (write_slot[2:1] == 2'(p));
    assign bank_address = bank_write ? {write_slot[0], write_word} : read_address[p];
    assign read_grant[p] = ~bank_write;

    lre_sram_256x256 u_sram (
      .clk        (clk),
      .enable     (bank_write | read_request[p]),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (write_data),
      .read_data  (read_data[p])
    );
  end

endmodule
