// Buffer tests

task automatic buffer_tests(string name, inout bit found);
  case (name)
    default: found = found;
  endcase
endtask
