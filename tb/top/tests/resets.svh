// Reset tests

task automatic reset_tests(string name, inout bit found);
  case (name)
    default: found = found;
  endcase
endtask
