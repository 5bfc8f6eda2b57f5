// Segment phi of all 32 stereo segments, two cycles, no table
module segment_phi
  import ztrig_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   load,
  input  logic [STEREO_LINKS*STEREO_BODY-1:0]    stereo,
  input  logic [STEREO_LINKS-1:0]                stereo_unusable,
  output logic [SUPERLAYERS-1:0][7:0][15:0]      phi,
  output logic [SUPERLAYERS-1:0][7:0]            usable
);

  // The multipliers register every cycle, so phi is taken only in the cycle
  // after load and held until the next frame, as the products were before.
  logic load_registered;

  always_ff @(posedge core_clk)
    load_registered <= load;

  for (genvar j = 0; j < SUPERLAYERS; j++) begin : g_superlayer
    for (genvar m = 0; m < SEGMENTS_PER_SUPERLAYER; m++) begin : g_segment
      localparam int LINK = 2 * j + m / SEGMENTS_PER_LINK;

      segment_t    segment;
      logic [15:0] wire_phi;
      logic [9:0]  drift_phi;
      logic        left;
      logic        present;

      assign segment = unpack_segment(stereo[STEREO_BODY*LINK +: STEREO_BODY],
                                      m % SEGMENTS_PER_LINK);

      // products in two MULT18X18D, registered inside
      /* verilator lint_off UNUSEDSIGNAL */
      logic [25:0] wire_product;
      logic [17:0] drift_product;
      /* verilator lint_on UNUSEDSIGNAL */

      dsp_multiply #(.A_WIDTH(9), .B_WIDTH(17), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_wire (
        .clk(core_clk),
        .a(segment.wire_number),
        .b(17'(pitch(j))),
        .product(wire_product)
      );

      dsp_multiply #(.A_WIDTH(8), .B_WIDTH(10), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_drift (
        .clk(core_clk),
        .a(segment.drift),
        .b(10'(drift_gain(j))),
        .product(drift_product)
      );

      always_ff @(posedge core_clk) begin
        if (load) begin
          left <= segment.left;
          present <= segment.valid && !stereo_unusable[LINK];
        end
      end

      // Adding 128 below bit 8 only carries bit 7 upward, so the rounding is
      // a 16-bit increment instead of a 24-bit add.
      assign wire_phi = wire_product[23:8] + 16'(wire_product[7]);
      assign drift_phi = drift_product[17:8];

      // phi_seg
      always_ff @(posedge core_clk) begin
        if (load_registered) begin
          phi[j][m] <= wire_phi + (16'(drift_phi) ^ {16{!left}}) + 16'(!left);
          usable[j][m] <= present;
        end
      end
    end
  end

endmodule
