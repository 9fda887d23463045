// Sample select of a 64-sample row segment for every candidate of a pass.
// The segment is first shifted by the offset of the leftmost candidate, given
// one-hot, and candidate i then takes eight samples from position step * i.
module aligner #(
  parameter int CANDIDATES = 16
) (
  input  logic [511:0]             segment,
  input  logic [7:0]               offset_select,
  input  logic                     step2,
  output logic [64*CANDIDATES-1:0] samples
);

  localparam int SPAN = 2 * CANDIDATES + 6;

  logic [63:0][7:0]     segment_sample;
  logic [SPAN-1:0][7:0] shifted;

  assign segment_sample = segment;

  for (genvar position = 0; position < SPAN; position++) begin : gen_shift
    logic [7:0][7:0] term;

    for (genvar offset = 0; offset < 8; offset++) begin : gen_term
      assign term[offset] = {8{offset_select[offset]}} & segment_sample[position + offset];
    end

    assign shifted[position] = term[0] | term[1] | term[2] | term[3] | term[4] | term[5] | term[6] | term[7];
  end

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : gen_candidate
    for (genvar sample = 0; sample < 8; sample++) begin : gen_sample
      assign samples[64*candidate + 8*sample +: 8] = step2 ? shifted[2*candidate + sample] : shifted[candidate + sample];
    end
  end

endmodule
