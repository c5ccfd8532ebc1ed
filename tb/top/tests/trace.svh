// Trace tests

task automatic trace_tests(string name, inout bit found);
  case (name)
    default: found = found;
  endcase
endtask
