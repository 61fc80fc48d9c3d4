// Sizes and tile records shared by the registrar's units.
package rdr_pkg;

  localparam int SEARCH_RANGE = 2;  // R, within 2..6, set from the placed cell count

  // TILE RECORD
  typedef struct packed {
    logic [21:0] site;
    logic [5:0]  die;
    logic        last_die;
    logic        discard;
    logic [9:0]  exceed_threshold;  // 8.2 grey levels
    logic [5:0]  count_threshold;
  } tile_info_t;

endpackage
