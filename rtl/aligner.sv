// Sample select of a 64-sample row segment for every candidate of a pass.
// The segment is first shifted by the offset of the leftmost candidate, and
// candidate i then takes eight samples from position step * i.
module aligner #(
  parameter int CANDIDATES = 16
) (
  input  logic [511:0]               segment,
  input  logic [2:0]                 offset,
  input  logic                       step2,
  output logic [64*CANDIDATES-1:0]   samples
);

  localparam int SPAN = 2 * CANDIDATES + 6;

  logic [63:0][7:0]     segment_sample;
  logic [SPAN-1:0][7:0] shifted;

  assign segment_sample = segment;

  for (genvar position = 0; position < SPAN; position++) begin : gen_shift
    assign shifted[position] = segment_sample[6'(position) + {3'b000, offset}];
  end

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : gen_candidate
    for (genvar sample = 0; sample < 8; sample++) begin : gen_sample
      assign samples[64*candidate + 8*sample +: 8] = step2 ? shifted[2*candidate + sample] : shifted[candidate + sample];
    end
  end

endmodule
