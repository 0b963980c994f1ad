// Writes in flight to one logical bank of one thread. Entry j holds the write
// that lands j cycles from now, so the entries serve both as the scoreboard
// (any valid entry with the index is busy) and as the reservation of the bank's
// write port. A bank changes owner only after its old owner has drained, so the
// entries of the thread's slot stand for the physical bank. The thread stops
// our clock while no entry is valid and no write can enter, so an invalid
// entry may keep an old index; we read an index only with its valid bit.
module issue_schedule
  import vpu_pkg::*;
#(
  parameter int NUM_LOOKUPS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear,

  // Lookups of the head bundle
  input  logic [NUM_LOOKUPS-1:0] lookup_en,
  input  logic [5:0]             lookup_idx [NUM_LOOKUPS],
  output logic                   busy,

  // Port reservations, [j] = write landing j cycles from now
  output logic [LAT_BFLY-1:0]    reserved,

  // New writes of the issuing bundle
  input  logic                   push_sad,
  input  logic [5:0]             push_sad_idx,
  input  logic                   push_load,
  input  logic [5:0]             push_load_idx,
  input  logic                   push_pair,
  input  logic [5:0]             push_pair_idx
);

  logic [LAT_BFLY-1:0] entry_valid;
  logic [5:0]          entry_idx [LAT_BFLY];

  assign reserved = entry_valid;

  // Scoreboard lookups
  always_comb begin
    busy = 1'b0;
    for (int k = 0; k < NUM_LOOKUPS; k++) begin
      for (int j = 0; j < LAT_BFLY; j++) begin
        busy = busy | (lookup_en[k] & entry_valid[j] & (entry_idx[j] == lookup_idx[k]));
      end
    end
  end

  // Shift towards landing, new writes enter at their latency
  logic [LAT_BFLY:0] later_valid;
  logic [5:0]        later_idx [LAT_BFLY+1];

  always_comb begin
    later_valid = {1'b0, entry_valid};
    for (int j = 0; j < LAT_BFLY; j++) begin
      later_idx[j] = entry_idx[j];
    end
    later_idx[LAT_BFLY] = '0;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LAT_BFLY; j++) begin
      if (push_sad && j + 1 == LAT_SAD) begin
        entry_valid[j] <= 1'b1;
        entry_idx[j]   <= push_sad_idx;
      end else if (push_load && j + 1 == LAT_LOAD) begin
        entry_valid[j] <= 1'b1;
        entry_idx[j]   <= push_load_idx;
      end else if (push_pair && j + 1 == LAT_BFLY) begin
        entry_valid[j] <= 1'b1;
        entry_idx[j]   <= push_pair_idx;
      end else begin
        entry_valid[j] <= later_valid[j+1];
        entry_idx[j]   <= later_idx[j+1];
      end
    end
    if (rst || clear) begin
      entry_valid <= '0;
    end
  end

endmodule
