// Fault selection shared by the SRAM models. The testbench sets these
// variables; the model whose macro number equals stuck_macro holds bit
// stuck_bit of every word it reads at stuck_value.
package vox_sram_fault;
  int stuck_macro = -1;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  // macro number from an instance path, as in the BIST_FAIL register
  function automatic int macro_number(string path);
    string names[20];
    names = '{"u_beam_mem", "u_az_mem",
              "u_ring_mem0", "u_ring_mem1", "u_ring_mem2", "u_ring_mem3",
              "u_ring_mem4", "u_ring_mem5", "u_ring_mem6", "u_ring_mem7",
              "u_sum_mem0", "u_sum_mem1", "u_sum_mem2", "u_sum_mem3",
              "u_wgt_mem",
              "u_pool_mem0", "u_pool_mem1", "u_pool_mem2", "u_pool_mem3",
              "u_ctr_mem"};
    for (int n = 0; n < 20; n++) begin
      int len;
      len = names[n].len();
      for (int i = 0; i + len <= path.len(); i++) begin
        if (path.substr(i, i + len - 1) == names[n]) begin
          // u_ring_mem1 must not match u_ring_mem10 and the like
          if (i + len == path.len() || !(path[i + len] inside {["0":"9"]})) begin
            return n;
          end
        end
      end
    end
    return -1;
  endfunction
endpackage
