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
  // Sum and difference of the two pairs of a position
  // =====================================================================

  logic [71:0]        even_z;
  logic signed [18:0] spread [8];
  logic               spread_valid;
  logic               spread_first;
  logic               spread_last;
  logic               take_even;
  logic               take_odd;

  assign take_even = dd_valid & ~dd_odd;
  assign take_odd  = dd_valid & dd_odd;

  always_ff @(posedge clk) begin
    if (take_even) begin
      even_z <= dd_z;
    end
  end

  // Entry 4g + 2c + s holds group g, component c and the sum (s = 0) or
  // the difference (s = 1)
  always_ff @(posedge clk) begin
    if (rst) begin
      spread_valid <= 1'b0;
    end else begin
      spread_valid <= take_odd;
    end
    if (take_odd) begin
      spread_first <= dd_first;
      spread_last  <= dd_last;
      for (int group = 0; group < 2; group++) begin
        for (int comp = 0; comp < 2; comp++) begin
          logic signed [18:0] z0;
          logic signed [18:0] z1;
          z0 = 19'(signed'(even_z[36*group + 18*comp +: 18]));
          z1 = 19'(signed'(dd_z[36*group + 18*comp +: 18]));
          spread[4*group + 2*comp]     <= z0 + z1;
          spread[4*group + 2*comp + 1] <= z0 - z1;
        end
      end
    end
  end

  // =====================================================================
  // LS = sat(rnd(x, 2), 16)
  // =====================================================================

  // Port 2g + s takes spread[4g + s] as I and spread[4g + 2 + s] as Q
  always_ff @(posedge clk) begin
    if (rst) begin
      ls_valid <= 1'b0;
    end else begin
      ls_valid <= spread_valid;
    end
    if (spread_valid) begin
      ls_first <= spread_first;
      ls_last  <= spread_last;
      for (int group = 0; group < 2; group++) begin
        for (int sign = 0; sign < 2; sign++) begin
          for (int comp = 0; comp < 2; comp++) begin
            logic signed [17:0] rounded;
            logic signed [15:0] clamped;
            rounded = 18'((spread[4*group + 2*comp + sign] + 19'sd2) >>> 2);
            if (rounded > 18'sd32767) begin
              clamped = 16'sd32767;
            end else if (rounded < -18'sd32768) begin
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
