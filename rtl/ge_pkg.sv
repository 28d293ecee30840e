// Creedite-GE sizes, formats and common functions
package ge_pkg;

  // generator lanes per tile
  localparam int LANES = 2;

  // tiles and crossbar sizes
  localparam int TILES = 8;
  localparam int SOURCES = TILES * LANES + 1;
  localparam int DESTINATIONS = TILES + 1;

  // vertex id: cluster, tile, index
  localparam int VID_W = 18;
  localparam int INDEX_W = 11;
  localparam int VALUE_W = 30;
  localparam int EVENT_W = VID_W + VALUE_W;
  localparam int LINK_W = 64;
  localparam int ADDR_W = 40;
  localparam int BEAT_W = 256;
  localparam int BEAT_INDEX_W = 22;
  localparam int DEGREE_W = 10;
  localparam int WEIGHT_W = 14;
  localparam int RECORD_W = 64;

  localparam logic [VALUE_W-1:0] VALUE_MAX = '1;

  // credits held by the sender at reset, equal to the receiver's buffer depth
  localparam int EVT_IN_CREDITS = 8;
  localparam int LANE_CREDITS = 4;
  localparam int EDGE_REQ_CREDITS = 2;

  // edge buffer beats reserved per tile
  localparam int EDGE_BUFFER_BEATS = 10;

  // macros per tile and in the cluster
  localparam int BIN_RAMS = 8;
  localparam int RECORD_RAMS = 4;
  localparam int TILE_MACROS = BIN_RAMS + RECORD_RAMS;
  localparam int CLUSTER_MACROS = TILES * TILE_MACROS;

  // merge modes
  localparam logic MODE_MIN = 1'b0;
  localparam logic MODE_ADD = 1'b1;

  typedef struct packed {
    logic [3:0] cluster;
    logic [2:0] tile;
    logic [INDEX_W-1:0] index;
  } vertex_id_t;

  typedef struct packed {
    vertex_id_t vertex;
    logic [VALUE_W-1:0] value;
  } event_t;

  typedef struct packed {
    logic [7:0] slice;
    logic [7:0] reserved;
    event_t event_word;
  } link_word_t;

  typedef struct packed {
    logic [WEIGHT_W-1:0] weight;
    vertex_id_t destination;
  } edge_t;

  typedef struct packed {
    logic [VALUE_W-1:0] value;
    logic pending;
    logic reserved;
    logic [BEAT_INDEX_W-1:0] beat;
    logic [DEGREE_W-1:0] degree;
  } record_t;

  typedef struct packed {
    logic [22:0] reserved;
    logic [VALUE_W-1:0] value;
    logic [INDEX_W-1:0] index;
  } bin_entry_t;

  // Invertible hash of a vertex index. H[7:0] is the bin (bank H[7], row H[6:0]),
  // H[1:0] the record bank, H[9:2] the record word and H[10] its half.
  function automatic logic [INDEX_W-1:0] index_hash(input logic [INDEX_W-1:0] index);
    logic [INDEX_W-1:0] hashed;
    hashed[10:8] = index[10:8];
    hashed[7:2] = index[7:2] ^ {3'b000, index[10:8]};
    hashed[1:0] = index[1:0] ^ index[3:2] ^ index[5:4] ^ index[7:6] ^ index[9:8] ^ {1'b0, index[10]};
    return hashed;
  endfunction

  function automatic logic [INDEX_W-1:0] index_unhash(input logic [INDEX_W-1:0] hashed);
    logic [INDEX_W-1:0] index;
    index[10:8] = hashed[10:8];
    index[7:2] = hashed[7:2] ^ {3'b000, hashed[10:8]};
    index[1:0] = hashed[1:0] ^ index[3:2] ^ index[5:4] ^ index[7:6] ^ index[9:8] ^ {1'b0, index[10]};
    return index;
  endfunction

  function automatic logic [VALUE_W-1:0] saturating_add(input logic [VALUE_W-1:0] a, input logic [VALUE_W-1:0] b);
    logic [VALUE_W:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[VALUE_W] ? VALUE_MAX : sum[VALUE_W-1:0];
  endfunction

endpackage
