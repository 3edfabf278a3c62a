// Reciprocal of a POC distance for motion vector scaling
module mvm_scale_rom (
  input  logic [7:0]  distance,
  output logic [14:0] reciprocal,
  output logic        negative
);

  // Entry m holds (16384 + m / 2) / m for m = 1 to 127, and entry 0 holds m = 128.
  function automatic logic [128*15-1:0] table_bits();
    logic [128*15-1:0] bits;
    int                magnitude;
    bits = '0;
    for (int index = 0; index < 128; index++) begin
      magnitude = (index == 0) ? 128 : index;
      bits[15*index +: 15] = 15'((16384 + magnitude / 2) / magnitude);
    end
    return bits;
  endfunction

  localparam logic [128*15-1:0] TABLE = table_bits();

  logic [6:0] magnitude;

  assign negative = distance[7];
  assign magnitude = distance[7] ? 7'(-distance) : distance[6:0];
  assign reciprocal = TABLE[15*magnitude +: 15];

endmodule
