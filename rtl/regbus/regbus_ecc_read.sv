// SECDED check of a word read from an EBR, in two registered steps:
// syndrome, then correction. The word is registered first unless it comes
// from the EBR's own output register.
module regbus_ecc_read
  import ztrig_pkg::*;
#(
  parameter bit OUTPUT_REGISTER = 0
) (
  input  logic        clk,
  input  logic [17:0] word,
  output logic [11:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [17:0] held;
  logic [11:0] stored;
  logic [5:0]  syndrome;

  if (OUTPUT_REGISTER) begin : g_direct
    assign held = word;
  end else begin : g_held
    always_ff @(posedge clk)
      held <= word;
  end

  always_ff @(posedge clk) begin
    stored <= held[11:0];
    syndrome <= held[17:12] ^ secded_check(held[11:0]);
  end

  logic [11:0] flip;
  logic        check_bit;

  always_comb begin
    for (int k = 0; k < 12; k++)
      flip[k] = syndrome == hsiao_column(k);
    check_bit = $countones(syndrome) == 1;
  end

  always_ff @(posedge clk) begin
    data <= stored ^ flip;
    corrected <= check_bit || flip != '0;
    uncorrectable <= syndrome != 6'd0 && !check_bit && flip == '0;
  end

endmodule

// Three copies of the check of a word that leaves the EBR through its own output register,
// voted
module regbus_ecc_vote (
  input  logic        clk,
  input  logic [17:0] word,
  output logic [11:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [13:0] copy [3];

  for (genvar index = 0; index < 3; index++) begin : g_copy
    regbus_ecc_copy u_copy (
      .clk,
      .word,
      .q(copy[index])
    );
  end

  assign {data, corrected, uncorrectable} = (copy[0] & copy[1]) | (copy[1] & copy[2])
                                            | (copy[0] & copy[2]);

endmodule

// One copy of regbus_ecc_vote, kept as its own module so that synthesis cannot merge the copies
(* keep_hierarchy *)
module regbus_ecc_copy (
  input  logic        clk,
  input  logic [17:0] word,
  (* keep *) output logic [13:0] q
);

  regbus_ecc_read u_check (
    .clk,
    .word,
    .data(q[13:2]),
    .corrected(q[1]),
    .uncorrectable(q[0])
  );

endmodule
