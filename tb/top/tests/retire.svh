// Retire tests

task automatic retire_tests(string name, inout bit found);
  case (name)
    default: found = found;
  endcase
endtask
