// Seeded row hash

module hhd_hash #(
  parameter int ROW = 0
) (
  input  logic [hhd_pkg::KEY_W-1:0]     key,
  input  logic [hhd_pkg::KEY_W-1:0]     seed,
  output logic [21:0]                   hash,
  output logic [2:0]                    bank,
  output logic [hhd_pkg::CTR_IDX_W-1:0] counter,
  output logic [hhd_pkg::SET_W-1:0]     set
);

  localparam int KEY_W = hhd_pkg::KEY_W;
  localparam int HASH_W = (ROW == 0) ? 22 : 16;
  localparam int ROTATE = (ROW == 0) ? 0 : (ROW == 1) ? 27 : (ROW == 2) ? 53 : 79;

  // PRESENT S-box
  function automatic logic [3:0] sbox(input logic [3:0] nibble);
    logic [3:0] result;
    case (nibble)
      4'h0: result = 4'hC;
      4'h1: result = 4'h5;
      4'h2: result = 4'h6;
      4'h3: result = 4'hB;
      4'h4: result = 4'h9;
      4'h5: result = 4'h0;
      4'h6: result = 4'hA;
      4'h7: result = 4'hD;
      4'h8: result = 4'h3;
      4'h9: result = 4'hE;
      4'hA: result = 4'hF;
      4'hB: result = 4'h8;
      4'hC: result = 4'h4;
      4'hD: result = 4'h7;
      4'hE: result = 4'h1;
      default: result = 4'h2;
    endcase
    return result;
  endfunction

  logic [KEY_W-1:0]  mixed;
  logic [KEY_W-1:0]  substituted;
  logic [KEY_W-1:0]  rotated;
  logic [HASH_W-1:0] folded;
  logic [7:0]        bank_field;
  logic [4:0]        bank_step;

  // mix in the row seed
  assign mixed = key ^ seed;

  // substitute every nibble
  always_comb begin
    for (int n = 0; n < KEY_W / 4; n++) begin
      substituted[4*n +: 4] = sbox(mixed[4*n +: 4]);
    end
  end

  // rotate left by the row amount
  always_comb begin
    for (int i = 0; i < KEY_W; i++) begin
      rotated[i] = substituted[(i + KEY_W - ROTATE) % KEY_W];
    end
  end

  // fold to the row width
  always_comb begin
    folded = '0;
    for (int i = 0; i < KEY_W; i++) begin
      folded[i % HASH_W] = folded[i % HASH_W] ^ rotated[i];
    end
  end

  // split into counter and set
  assign hash = 22'(folded);
  assign counter = folded[7:0];
  assign set = (ROW == 0) ? hash[21:16] : '0;

  // Take bank = (h[15:8] * 6) >> 8 from five threshold compares, which is shallower than the product.
  assign bank_field = folded[15:8];
  assign bank_step[0] = (bank_field >= 8'd43);
  assign bank_step[1] = (bank_field >= 8'd86);
  assign bank_step[2] = (bank_field >= 8'd128);
  assign bank_step[3] = (bank_field >= 8'd171);
  assign bank_step[4] = (bank_field >= 8'd214);

  // encode the thermometer code
  assign bank[2] = bank_step[3];
  assign bank[1] = bank_step[1] & !bank_step[3];
  assign bank[0] = (bank_step[0] & !bank_step[1]) | (bank_step[2] & !bank_step[3]) | bank_step[4];

endmodule
