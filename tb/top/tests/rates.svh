// Rate tests

task automatic rate_tests(string name, inout bit found);
  case (name)
    default: found = found;
  endcase
endtask
