// Cycle match common state

package cyclematch_pkg;

  // These have no initializers, because a package initializer may run after a module's initial
  // block and undo what it set.

  // Core clock count, advanced by the input recorder on every rising edge
  int unsigned cycle;

  // Path of the fic_core instance, so traces name instances relative to the core
  string core_path;

  int trace_file;
  bit trace_opened;

  // Open the trace named by +cyclematch_trace, once
  function automatic int trace_handle();
    string path;
    if (!trace_opened) begin
      trace_opened = 1'b1;
      if ($value$plusargs("cyclematch_trace=%s", path)) begin
        trace_file = $fopen(path, "w");
        if (trace_file == 0) $fatal(1, "cyclematch: cannot open trace %s", path);
        $display("cyclematch: tracing macro ports to %s", path);
      end
    end
    return trace_file;
  endfunction

  // Drop the last component of a hierarchical name
  function automatic string parent_path(string full_path);
    int last_dot;
    last_dot = -1;
    for (int i = 0; i < full_path.len(); i++)
      if (full_path[i] == ".") last_dot = i;
    return (last_dot > 0) ? full_path.substr(0, last_dot - 1) : full_path;
  endfunction

  // Name an instance relative to the core, dropping the bound tracer's own name
  function automatic string relative_name(string full_path);
    string parent;
    parent = parent_path(full_path);
    if (core_path.len() > 0 && parent.len() > core_path.len()
        && parent.substr(0, core_path.len() - 1) == core_path)
      return parent.substr(core_path.len() + 1, parent.len() - 1);
    if (parent == core_path) return "core";
    return parent;
  endfunction

  function automatic void trace_line(string line);
    int handle;
    handle = trace_handle();
    if (handle != 0) $fdisplay(handle, "%0d %s", cycle, line);
  endfunction

endpackage
