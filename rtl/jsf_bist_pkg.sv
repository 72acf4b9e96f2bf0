// Command and status buses between the memory BIST sequencer and its collars.
package jsf_bist_pkg;

  // Each collar registers the command once and drives its macro from that register. The sequencer
  // aligns the fields to it: a read in cycle t reaches the read register at the end of t+1, is captured
  // with capture in t+2 and compared with compare in t+3. A march write in cycle t takes its word from
  // data in t, and a pseudorandom write takes the LFSR, whose seed is loaded with data before the first.
  typedef struct packed {
    logic       active;    // memories on their BIST ports
    logic       read;
    logic       write;
    logic [7:0] address;
    logic       shift;     // state register steps as LFSR or MISR
    logic       capture;   // read register XORed into the state register
    logic [1:0] data;      // march word, seed or expected word, [0] even bits, [1] odd bits
    logic       compare;   // state register must be zero
    logic       check;     // state register must equal the reference signature
  } bist_cmd_t;

  typedef struct packed {
    logic fail;            // sticky from the start of a run
  } bist_status_t;

endpackage
