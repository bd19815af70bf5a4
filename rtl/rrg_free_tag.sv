// Lowest tag that is not reserved, found in sixteen groups of sixteen.
module rrg_free_tag (
  input  logic [255:0] reserved,
  output logic [7:0]   free,
  output logic         valid
);

  // LOWEST SET BIT
  function automatic logic [3:0] lowest(input logic [15:0] bits);
    lowest = '0;
    for (int index = 15; index >= 0; index--) begin
      if (bits[index]) begin
        lowest = 4'(index);
      end
    end
  endfunction

  logic [15:0] group_free;
  logic [3:0]  group_low [16];
  logic [3:0]  group;

  for (genvar index = 0; index < 16; index++) begin : g_group
    assign group_free[index] = ~&reserved[16*index +: 16];
    assign group_low[index]  = lowest(~reserved[16*index +: 16]);
  end

  assign group = lowest(group_free);
  assign free  = {group, group_low[group]};
  assign valid = |group_free;

endmodule
