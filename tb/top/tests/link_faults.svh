// Link fault tests

task automatic link_fault_tests(string name, inout bit found);
  case (name)
    default: found = found;
  endcase
endtask
