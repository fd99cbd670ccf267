// =====================================================================
// dmrs_gen.sv   Gold sequence of the DMRS reference
// =====================================================================

module dmrs_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ig_valid,
  input  logic        ig_sop,
  input  logic [3:0]  ig_sym,
  input  logic [15:0] cfg_nid,
  input  logic [4:0]  cfg_slot,
  input  logic        cfg_nscid,
  input  logic        cfg_pos3,
  output logic        dm_a,
  output logic        dm_b
);

  // =====================================================================
  // Sequence state after the 1,600-step advance
  // =====================================================================

  // x1 starts from a fixed value, so its advanced state is a constant.
  // Row i of the map selects the bits of c_init whose sum is bit i of x2
  // after 1,600 steps.
  localparam logic [30:0] X1_START = 31'h5e485840;

  localparam logic [30:0] X2_MAP [31] = '{
    31'h0099110e,
    31'h0132221c,
    31'h02644438,
    31'h04c88870,
    31'h099110e0,
    31'h132221c0,
    31'h26444380,
    31'h4c888700,
    31'h19110e0f,
    31'h32221c1e,
    31'h6444383c,
    31'h48887077,
    31'h1110e0e1,
    31'h2221c1c2,
    31'h44438384,
    31'h08870707,
    31'h110e0e0e,
    31'h221c1c1c,
    31'h44383838,
    31'h0870707f,
    31'h10e0e0fe,
    31'h21c1c1fc,
    31'h438383f8,
    31'h070707ff,
    31'h0e0e0ffe,
    31'h1c1c1ffc,
    31'h38383ff8,
    31'h70707ff0,
    31'h60e0ffef,
    31'h41c1ffd1,
    31'h0383ffad
  };

  // =====================================================================
  // c_init from the working configuration
  // =====================================================================

  // Only the low 14 bits of (14 n_s + l0 + 1)(2 N_ID + 1) reach c_init,
  // and 2 N_ID + n_SCID fills the 17 bits below them.
  logic [8:0]  slot_term;
  logic [15:0] nid_hold;
  logic        nscid_hold;
  logic [13:0] product;
  logic [16:0] low_hold;
  logic [30:0] c_init;

  always_ff @(posedge clk) begin
    slot_term  <= 9'({cfg_slot, 4'd0}) - 9'({cfg_slot, 1'b0}) + (cfg_pos3 ? 9'd4 : 9'd3);
    nid_hold   <= cfg_nid;
    nscid_hold <= cfg_nscid;
    product    <= 14'(slot_term * {nid_hold[12:0], 1'b1});
    low_hold   <= {nid_hold, nscid_hold};
  end

  assign c_init = {product, low_hold};

  // =====================================================================
  // Load timing
  // =====================================================================

  // The working copy is taken one edge after ig_sop and c_init follows
  // two edges later, so the sequence loads on the third delayed sop.
  logic [2:0] sop_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      sop_delay <= '0;
    end else begin
      sop_delay <= {sop_delay[1:0], ig_sop};
    end
  end

  // =====================================================================
  // Sequence registers, two bits per DMRS pair
  // =====================================================================

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x2_start;
  logic        dmrs_pair;

  always_comb begin
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      x2_start[bit_index] = ^(c_init & X2_MAP[bit_index]);
    end
  end

  assign dmrs_pair = ig_valid & (ig_sym == (cfg_pos3 ? 4'd3 : 4'd2));

  always_ff @(posedge clk) begin
    if (sop_delay[2]) begin
      x1 <= X1_START;
      x2 <= x2_start;
    end else if (dmrs_pair) begin
      x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
      x2 <= {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};
    end
  end

  assign dm_a = x1[0] ^ x2[0];
  assign dm_b = x1[1] ^ x2[1];

endmodule
