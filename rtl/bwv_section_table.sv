// Slot count of each weight bank and the valid bit and beam ID of each layer and bundle.
module bwv_section_table
  import bwv_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // SECTION IN PROGRESS
  input  logic            section_bank,
  input  logic [12:0]     section_slot,
  input  logic [1:0]      section_layer,
  input  logic [4:0]      section_bundle,
  input  logic [14:0]     section_beam,
  input  logic            section_open,       // before the first row write
  input  logic            section_close,      // after the last row write

  // FRAME END
  input  logic            frame_commit,
  input  logic            frame_revert,

  // LOOKUP
  input  logic            lookup_bank,
  input  logic [4:0]      lookup_bundle,
  output logic [12:0]     lookup_slot,
  output logic [3:0]      lookup_valid,
  output logic [3:0][6:0] lookup_beam,
  output logic [3:0]      lookup_beam_high
);

  logic [12:0]        bank_slot_q [2];
  logic [LAYERS-1:0]  valid_q [2][BUNDLES];
  logic [7:0]         beam_q [2][BUNDLES][LAYERS];    // beam ID bits 6:0, and 1 in bit 7 for 128 or above

  // Bits set by the C-plane frame in progress, which addresses a single layer and slot.
  logic               frame_bank_q;
  logic [1:0]         frame_layer_q;
  logic [BUNDLES-1:0] frame_bundles_q;

  // VALID BITS
  // Opening a section clears its entry, or the whole bank when the bank held another slot
  // count, so that a section cut short by an errored frame never leaves a stale valid bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_slot_q[0] <= '0;
      bank_slot_q[1] <= '0;
      for (int b = 0; b < BUNDLES; b++) begin
        valid_q[0][b] <= '0;
        valid_q[1][b] <= '0;
      end
    end else if (section_open) begin
      if (bank_slot_q[section_bank] != section_slot) begin
        bank_slot_q[section_bank] <= section_slot;
        for (int b = 0; b < BUNDLES; b++) begin
          valid_q[section_bank][b] <= '0;
        end
      end else begin
        valid_q[section_bank][section_bundle][section_layer] <= 1'b0;
      end
    end else if (section_close) begin
      valid_q[section_bank][section_bundle][section_layer] <= 1'b1;
    end else if (frame_revert) begin
      for (int b = 0; b < BUNDLES; b++) begin
        if (frame_bundles_q[b]) begin
          valid_q[frame_bank_q][b][frame_layer_q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (section_close) begin
      beam_q[section_bank][section_bundle][section_layer] <= {section_beam[14:7] != 8'd0, section_beam[6:0]};
    end
  end

  // FRAME RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_bank_q <= 1'b0;
      frame_layer_q <= '0;
      frame_bundles_q <= '0;
    end else if (frame_commit || frame_revert) begin
      frame_bundles_q <= '0;
    end else if (section_close) begin
      frame_bank_q <= section_bank;
      frame_layer_q <= section_layer;
      frame_bundles_q[section_bundle] <= 1'b1;
    end
  end

  // LOOKUP
  assign lookup_slot = bank_slot_q[lookup_bank];
  assign lookup_valid = valid_q[lookup_bank][lookup_bundle];

  for (genvar l = 0; l < LAYERS; l++) begin : g_lookup
    assign lookup_beam[l] = beam_q[lookup_bank][lookup_bundle][l][6:0];
    assign lookup_beam_high[l] = beam_q[lookup_bank][lookup_bundle][l][7];
  end

endmodule
