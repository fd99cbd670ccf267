// =====================================================================
// occ_despread.sv   frequency cover despreading into LS estimates
// =====================================================================

module occ_despread (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         dd_valid,
  input  logic         dd_odd,
  input  logic         dd_first,
  input  logic         dd_last,
  input  logic [71:0]  dd_z,
  output logic         ls_valid,
  output logic         ls_first,
  output logic         ls_last,
  output logic [127:0] ls_data
);

  // =====================================================================
  // LS = sat(rnd(z0 +- z1, 2), 16)
  // =====================================================================

  logic [71:0] even_z;
  logic        take_even;
  logic        take_odd;

  assign take_even = dd_valid & ~dd_odd;
  assign take_odd  = dd_valid & dd_odd;

  always_ff @(posedge clk) begin
    if (take_even) begin
      even_z <= dd_z;
    end
  end

  // Port 2g + s takes group g's sum (s = 0) or difference (s = 1)
  always_ff @(posedge clk) begin
    if (rst) begin
      ls_valid <= 1'b0;
    end else begin
      ls_valid <= take_odd;
    end
    if (take_odd) begin
      ls_first <= dd_first;
      ls_last  <= dd_last;
      for (int group = 0; group < 2; group++) begin
        for (int sign = 0; sign < 2; sign++) begin
          for (int comp = 0; comp < 2; comp++) begin
            logic signed [18:0] z0;
            logic signed [18:0] z1;
            logic signed [18:0] spread;
            logic signed [16:0] rounded;
            logic signed [15:0] clamped;
            z0      = 19'(signed'(even_z[36*group + 18*comp +: 18]));
            z1      = 19'(signed'(dd_z[36*group + 18*comp +: 18]));
            spread  = (sign == 0) ? z0 + z1 + 19'sd2 : z0 - z1 + 19'sd2;
            rounded = spread[18:2];
            if (rounded > 17'sd32767) begin
              clamped = 16'sd32767;
            end else if (rounded < -17'sd32768) begin
              clamped = -16'sd32768;
            end else begin
              clamped = 16'(rounded);
            end
            ls_data[32*(2*group + sign) + 16*comp +: 16] <= clamped;
          end
        end
      end
    end
  end

endmodule
