// Output location to macro (location mod 3) and word (location div 3)
//
// The location is split into base-4 digits. Since 4 is 1 mod 3, the remainder
// above each digit is the sum of the higher digits mod 3, which we form as a
// parallel prefix of one-hot residues. Each quotient digit then follows from
// that remainder and its own digit.
module duc_accum_divide (
  input  logic [12:0] location,
  output logic [1:0]  macro,
  output logic [10:0] word
);

  function automatic logic [2:0] residue(input logic [1:0] digit);
    case (digit)
      2'd1:    residue = 3'b010;
      2'd2:    residue = 3'b100;
      default: residue = 3'b001;
    endcase
  endfunction

  function automatic logic [2:0] add(input logic [2:0] a, input logic [2:0] b);
    add[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    add[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    add[2] = (a[0] & b[2]) | (a[2] & b[0]) | (a[1] & b[1]);
  endfunction

  // (4 * remainder + digit) div 3
  function automatic logic [1:0] quotient(input logic [2:0] remainder, input logic [1:0] digit);
    if (remainder[2]) begin
      quotient = (digit == 2'd0) ? 2'd2 : 2'd3;
    end else if (remainder[1]) begin
      quotient = (digit >= 2'd2) ? 2'd2 : 2'd1;
    end else begin
      quotient = (digit == 2'd3) ? 2'd1 : 2'd0;
    end
  endfunction

  logic [1:0] digits [7];
  logic [2:0] step0 [7];
  logic [2:0] step1 [7];
  logic [2:0] step2 [7];
  logic [2:0] above [8];
  logic [13:0] padded;
  logic [13:0] full;

  assign padded = {1'b0, location};

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      digits[k] = padded[2*k +: 2];
      step0[k] = residue(digits[k]);
    end
    for (int k = 0; k < 7; k++) begin
      step1[k] = (k + 1 < 7) ? add(step0[k], step0[(k + 1) % 7]) : step0[k];
    end
    for (int k = 0; k < 7; k++) begin
      step2[k] = (k + 2 < 7) ? add(step1[k], step1[(k + 2) % 7]) : step1[k];
    end
    for (int k = 0; k < 7; k++) begin
      above[k] = (k + 4 < 7) ? add(step2[k], step2[(k + 4) % 7]) : step2[k];
    end
    above[7] = 3'b001;
    for (int k = 0; k < 7; k++) begin
      full[2*k +: 2] = quotient(above[k+1], digits[k]);
    end
  end

  assign word = full[10:0];
  assign macro = {above[0][2], above[0][1]};

endmodule
