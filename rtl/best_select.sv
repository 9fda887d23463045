// Lowest of a few cost keys with its payload, the lowest entry winning a tie.
// All pairs are compared at once and an AND-OR select picks the one winner,
// which keeps the select to a single compare level.
module best_select #(
  parameter int ENTRIES = 4,
  parameter int PAYLOAD_BITS = 2
) (
  input  logic [ENTRIES-1:0][14:0]             key,
  input  logic [ENTRIES-1:0][PAYLOAD_BITS-1:0] payload,
  output logic [14:0]                          best_key,
  output logic [PAYLOAD_BITS-1:0]              best_payload
);

  logic [ENTRIES-1:0] win;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic [ENTRIES-1:0] ahead;

    for (genvar other = 0; other < ENTRIES; other++) begin : gen_other
      if (other < entry) begin : gen_lower
        assign ahead[other] = key[entry] < key[other];
      end else if (other > entry) begin : gen_higher
        assign ahead[other] = ~(key[other] < key[entry]);
      end else begin : gen_self
        assign ahead[other] = 1'b1;
      end
    end

    assign win[entry] = &ahead;
  end

  always_comb begin
    best_key = '0;
    best_payload = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      best_key = best_key | ({15{win[entry]}} & key[entry]);
      best_payload = best_payload | ({PAYLOAD_BITS{win[entry]}} & payload[entry]);
    end
  end

endmodule
