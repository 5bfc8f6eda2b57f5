// Lossless merge of the deskew ECC events onto one stream. All links read their rows in the same
// cycles, so every (link, row) that reports keeps its event in a pending entry of its own, and one
// entry leaves per cycle, lowest link and row first. A row that reports again while its earlier
// event is still pending folds into it, which needs more than seven events in one frame. Event
// addresses are {slot, row, word}. Each link has one more entry for the check of its unused rows,
// which keeps the row it names.
module link_ecc_merge
  import ztrig_pkg::*;
#(
  parameter int LINKS = 13,
  parameter int ROWS = 3,
  localparam int LINK_ENTRIES = ROWS + 1,
  localparam int ENTRIES = LINKS * LINK_ENTRIES
) (
  input  logic       clk,
  input  logic       rst,
  input  ecc_event_t events [LINKS],
  output ecc_event_t merged
);

  typedef struct packed {
    logic       corrected;
    logic       uncorrectable;
    logic [2:0] slot;
    logic [2:0] row;
    logic [1:0] word;
  } entry_t;

  entry_t entry [ENTRIES];
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] available;
  logic [ENTRIES-1:0] pick;

  // The events are registered once on arrival, because the route from the farthest link's
  // deskew into the entry logic set the worst core_clk path of a full-size run.
  ecc_event_t held [LINKS];

  always_ff @(posedge clk)
    for (int l = 0; l < LINKS; l++)
      held[l] <= rst ? '0 : events[l];

  // lowest pending entry not already on its way out
  assign available = pending & ~taken;
  assign pick = available & (~available + ENTRIES'(1));

  // entry i is link i / LINK_ENTRIES and row i % LINK_ENTRIES, the last of a link any higher row
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      taken <= '0;
    end else begin
      taken <= pick;
      for (int i = 0; i < ENTRIES; i++) begin
        logic arriving;
        /* verilator lint_off UNUSEDSIGNAL */
        ecc_event_t observed;
        /* verilator lint_on UNUSEDSIGNAL */
        observed = held[i / LINK_ENTRIES];
        arriving = (observed.corrected || observed.uncorrectable)
                   && (i % LINK_ENTRIES == ROWS ? observed.address[4:2] >= 3'(ROWS)
                                                : observed.address[4:2] == 3'(i % LINK_ENTRIES));
        if (arriving) begin
          pending[i] <= 1'b1;
          if (pending[i] && !taken[i]) begin
            entry[i].corrected <= entry[i].corrected | observed.corrected;
            entry[i].uncorrectable <= entry[i].uncorrectable | observed.uncorrectable;
          end else begin
            entry[i].corrected <= observed.corrected;
            entry[i].uncorrectable <= observed.uncorrectable;
            entry[i].slot <= observed.address[7:5];
            entry[i].row <= observed.address[4:2];
            entry[i].word <= observed.address[1:0];
          end
        end else if (taken[i])
          pending[i] <= 1'b0;
      end
    end
  end

  // output of the entry taken last cycle, an OR over the one-hot choice
  always_ff @(posedge clk) begin
    ecc_event_t chosen;
    chosen = '0;
    for (int i = 0; i < ENTRIES; i++)
      chosen |= {entry[i].corrected, entry[i].uncorrectable, 8'(64 + i / LINK_ENTRIES), 2'd0, entry[i].slot,
                 (i % LINK_ENTRIES == ROWS) ? entry[i].row : 3'(i % LINK_ENTRIES), entry[i].word}
                & {$bits(ecc_event_t){taken[i]}};
    merged <= rst ? '0 : chosen;
  end

endmodule
