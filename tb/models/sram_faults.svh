`ifndef RRG_SRAM_FAULTS_SVH
`define RRG_SRAM_FAULTS_SVH

// Both memory models include this file, so the guard keeps one copy of the package.
package rrg_sram_faults;

  // FLIP REQUEST
  string      target = "";        // part of the instance name of the memory to change
  int         address = 0;
  bit [127:0] flip = '0;          // stored bits to invert, check bits included
  int         asked = 0;
  int         done = 0;

  function automatic bit names(string scope);
    int length;
    length = target.len();
    if (length == 0) return 0;
    for (int start = 0; start + length <= scope.len(); start++) begin
      if (scope.substr(start, start + length - 1) == target) return 1;
    end
    return 0;
  endfunction

endpackage

`endif
