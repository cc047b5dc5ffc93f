// Per-slice control that travels beside the lane pipeline
package tile_pkg;

  import vaasa_pkg::*;

  // At L = 3 a slice can hold the end of one row and the start of the next.
  localparam bit ROW_CROSSING = (LAYERS % LANES) != 0;

  typedef struct packed {
    logic             z;         // Z pass, else R pass
    logic             slot;
    logic             first;     // iteration 1
    logic             last;      // iteration 4
    logic             bank;
    logic [3:0]       base;      // layer of lane 0
    logic [LANES-1:0] init;      // lane entry lies on row 0
    logic [LANES-1:0] previous;  // lane entry lies on the row before the slice's last
    logic             straddles; // the previous row ends in this slice
    logic             ends;      // the slice's last row ends in this slice
    logic [5:0]       row;       // row that ends in this slice
    logic             drain;     // the slice holds layer 1 of row 63
  } slice_control_t;

endpackage
