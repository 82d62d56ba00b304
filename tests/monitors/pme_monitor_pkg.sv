// Monitor state

package pme_monitor_pkg;

  // Reports of one monitor instance beyond this many are counted only
  localparam int REPORT_LIMIT = 10;

  // Block state for the gate monitors, set by the block monitor at each clk edge
  bit     idle_window   = 1'b0;
  bit     reset_settled = 1'b0;
  longint cycle         = 0;

  // Gate counts
  int     gates_watched      = 0;
  int     gates_held_reset   = 0;
  int     gates_ring_access  = 0;
  int     gates_seen_idle    = 0;
  int     gates_seen_reset   = 0;
  int     idle_faults        = 0;
  int     reset_faults       = 0;

  // Path of a bound monitor below the design, without the monitor's own name
  function automatic string design_path(string full);
    string path;
    int    first;
    int    last;
    path  = full;
    first = 0;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    last = path.len() - 1;
    for (int i = path.len() - 1; i >= first; i--)
      if (path.getc(i) == ".") begin
        last = i - 1;
        break;
      end
    return path.substr(first, last);
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit starts_with(string text, string part);
    return text.len() >= part.len() && text.substr(0, part.len() - 1) == part;
  endfunction

endpackage
