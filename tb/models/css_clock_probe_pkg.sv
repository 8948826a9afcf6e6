// Rising edges at the output of every clock gate, counted by the bench's models of the kit's gate cells

package css_clock_probe_pkg;

  localparam int MAX_GATES = 16;

  int gates = 0;
  string gate_names [MAX_GATES];
  longint gated_edges [MAX_GATES] = '{default: 0};

  function automatic int enroll(string name);
    int index;
    index = gates;
    if (index < MAX_GATES) gate_names[index] = name;
    gates++;
    return index;
  endfunction

  function automatic void count_edge(int index);
    if (index >= 0 && index < MAX_GATES) gated_edges[index]++;
  endfunction

endpackage
