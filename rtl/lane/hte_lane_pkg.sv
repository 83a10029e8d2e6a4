// Lane types

package hte_lane_pkg;

  import hte_pkg::*;

  // write command as held in the FIFO and the engine
  typedef struct packed {
    logic [3:0]          op;
    logic                way;
    logic [BUCKET_W-1:0] bucket;
    logic [2:0]          word;
    logic                half;
    logic [VRF_W-1:0]    vrf;
    logic                ipv6;
    logic [KEY_W-1:0]    key;
    logic [NH_W-1:0]     nh;
  } command_t;

  // lookup key
  typedef struct packed {
    logic [VRF_W-1:0] vrf;
    logic             ipv6;
    logic [KEY_W-1:0] key;
  } lookup_key_t;

endpackage
