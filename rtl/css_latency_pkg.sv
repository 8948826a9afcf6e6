// Unit latencies that parents match their delay lines to
package css_latency_pkg;

  // Cycles from a pixel at the front end's input to its result at the output; this is the number of register
  // stages that css_front builds.
  localparam int FRONT_LATENCY = 7;

endpackage
