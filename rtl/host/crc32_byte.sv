// Ethernet CRC-32 advanced by one byte, least significant bit first.
module crc32_byte (
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] next
);

  always_comb begin
    next = crc;
    for (int b = 0; b < 8; b++)
      next = {1'b0, next[31:1]} ^ ((next[0] ^ data[b]) ? 32'hEDB88320 : 32'h0);
  end

endmodule
