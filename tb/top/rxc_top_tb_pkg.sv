// ============================================================================
// rxc_top_tb_pkg.sv
// Reference model classes of the top testbench
// ============================================================================

package rxc_top_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int REASON_FULL     = 0;
  localparam int REASON_SEGMENTS = 1;
  localparam int REASON_SEQUENCE = 2;
  localparam int REASON_IDLE     = 3;
  localparam int REASON_INIT     = 4;

  localparam int PAGE_BYTES      = 4096;
  localparam int SLOT_BYTES      = 128;
  localparam int SLOTS           = 16;

  // ==========================================================================
  // Byte contents
  // ==========================================================================

  function automatic logic [7:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  // Payload bytes follow the sequence_number space, so a byte has one value wherever
  // it lands
  function automatic logic [7:0] payload_byte(input int slice, input int flow,
                                              input logic [31:0] sequence_number);
    return mix(sequence_number ^ {slice[2:0], flow[7:0], 21'h0a5a5} ^ (sequence_number << 11));
  endfunction

  function automatic logic [7:0] header_byte(input int slice, input int segment,
                                             input int offset);
    return mix({segment[20:0], offset[7:0], slice[2:0]} ^ 32'h5c3a_0000);
  endfunction

  // ==========================================================================
  // Segment
  // ==========================================================================

  class Segment;
    int              flow;
    int              header;
    int              length;
    logic [31:0]     sequence_number;
    int              id;
    int              slice;
    int              idle_after;
    longint          stalls_before;

    function new(int slice_number, int flow_number, int header_length,
                 int total_length, logic [31:0] first_sequence, int number);
      slice    = slice_number;
      flow     = flow_number;
      header   = header_length;
      length   = total_length;
      sequence_number = first_sequence;
      id       = number;
      idle_after    = 0;
      stalls_before = 0;
    endfunction

    function int beats();
      return (length + 31) / 32;
    endfunction

    function logic [7:0] data_byte(int offset);
      if (offset < header || header > SLOT_BYTES || header > length) begin
        return header_byte(slice, id, offset);
      end
      return payload_byte(slice, flow, sequence_number + 32'(offset - header));
    endfunction
  endclass

  // ==========================================================================
  // Page of the model
  // ==========================================================================

  // Byte states: 0 not written, 1 written and waiting for its response,
  // 2 answered
  class Page;
    int              slice;
    int              flow;
    int              index;
    int              epoch;
    bit              closed;
    bit              reported;
    int              reason;
    bit              idle_race;
    bit              have_sequence;
    logic [31:0]     first_sequence;
    int              bytes;
    int              segments;
    int              slot_segment [SLOTS];
    int              slot_length  [SLOTS];
    int              ring;
    byte unsigned    payload_state [];
    byte unsigned    header_state  [];
    int              answered;
    int              outstanding;
    bit              error;
    int              last_position [2][2];

    function new(int slice_number, int flow_number, int order, int reset_epoch);
      slice         = slice_number;
      flow          = flow_number;
      index         = order;
      epoch         = reset_epoch;
      closed        = 0;
      reported      = 0;
      reason        = -1;
      idle_race     = 0;
      have_sequence = 0;
      bytes         = 0;
      segments      = 0;
      ring          = -1;
      answered      = 0;
      outstanding   = 0;
      error         = 0;
      payload_state = new[PAGE_BYTES];
      header_state  = new[SLOTS * SLOT_BYTES];
      foreach (slot_segment[k]) begin
        slot_segment[k] = 0;
        slot_length[k]  = 0;
      end
      foreach (last_position[i, j]) begin
        last_position[i][j] = -1;
      end
    endfunction

    function int expected_bytes();
      int total;
      total = bytes;
      for (int k = 0; k < segments; k++) begin
        total += slot_length[k];
      end
      return total;
    endfunction

    // Value of a byte of the page image, or -1 where the page holds none
    function int image_byte(bit header_region, int position);
      int slot;
      int offset;
      if (header_region) begin
        slot   = position / SLOT_BYTES;
        offset = position % SLOT_BYTES;
        if (slot >= segments || offset >= slot_length[slot]) begin
          return -1;
        end
        return int'(header_byte(slice, slot_segment[slot], offset));
      end
      if (position >= bytes || !have_sequence) begin
        return -1;
      end
      return int'(payload_byte(slice, flow, first_sequence + 32'(position)));
    endfunction
  endclass

  // ==========================================================================
  // Host write waiting for its response
  // ==========================================================================

  class HostWrite;
    Page             page;
    bit              header_region;
    int              start;
    logic [63:0]     strobe;
    int              id;
    longint          due;
    bit              fail;
    logic [1:0]      response;

    function new();
      page = null;
    endfunction
  endclass

endpackage
