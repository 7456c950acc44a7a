// Reference model of Lumbyn-GFP framing and 66b coding
package gfp_model_pkg;

  import lumbyn_pkg::*;

  // Client characters, as on XGMII
  typedef struct packed {
    logic       ctrl;
    logic [7:0] data;
  } xchar_t;

  typedef xchar_t [7:0] column_t;

  localparam logic [7:0] XG_IDLE = 8'h07;
  localparam logic [7:0] XG_START = 8'hFB;
  localparam logic [7:0] XG_TERM = 8'hFD;
  localparam logic [7:0] XG_ERROR = 8'hFE;
  localparam logic [7:0] XG_SEQ = 8'h9C;
  localparam logic [7:0] XG_SIG = 8'h5C;

  localparam logic [6:0] CODE_IDLE = 7'h00;
  localparam logic [6:0] CODE_ERROR = 7'h1E;

  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CTRL = 2'b01;

  localparam logic [7:0] BT_IDLE = 8'h1E;
  localparam logic [7:0] BT_START0 = 8'h78;
  localparam logic [7:0] BT_START4 = 8'h33;
  localparam logic [7:0] BT_OS0 = 8'h4B;
  localparam logic [7:0] BT_OS4 = 8'h2D;

  // Sequence ordered sets, control character first
  localparam logic [31:0] LOCAL_FAULT = 32'h9C00_0001;
  localparam logic [31:0] REMOTE_FAULT = 32'h9C00_0002;

  function automatic xchar_t data_char(logic [7:0] value);
    return '{ctrl: 1'b0, data: value};
  endfunction

  function automatic xchar_t ctrl_char(logic [7:0] value);
    return '{ctrl: 1'b1, data: value};
  endfunction

  function automatic logic [7:0] term_type(int lane);
    case (lane)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic int term_lane(logic [7:0] block_type);
    for (int lane = 0; lane < 8; lane++) begin
      if (term_type(lane) == block_type) return lane;
    end
    return -1;
  endfunction

  // HEC and headers

  function automatic logic [15:0] crc16(logic [7:0] first, logic [7:0] second);
    logic [15:0] crc;
    logic [15:0] message;
    logic feedback;
    crc = '0;
    message = {first, second};
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [31:0] core_header(logic [15:0] pli);
    return {pli, crc16(pli[15:8], pli[7:0])} ^ CORE_XOR;
  endfunction

  function automatic logic [31:0] type_header(logic [7:0] upi);
    return {8'h00, upi, crc16(8'h00, upi)};
  endfunction

  // x^43 scrambler, one byte at a time
  class x43_scrambler;
    logic [42:0] state;

    function new();
      state = '0;
    endfunction

    function logic [7:0] scramble(logic [7:0] value);
      logic [7:0] result;
      result = value ^ state[42:35];
      state = {state[34:0], result};
      return result;
    endfunction

    function logic [7:0] descramble(logic [7:0] value);
      logic [7:0] result;
      result = value ^ state[42:35];
      state = {state[34:0], value};
      return result;
    endfunction
  endclass

  // 66b blocks

  function automatic logic [7:0] octet(logic [65:0] block, int k);
    return block[2 + 8 * k +: 8];
  endfunction

  function automatic xchar_t code_char(logic [6:0] code, output bit ok);
    ok = 1'b1;
    if (code == CODE_IDLE) return ctrl_char(XG_IDLE);
    if (code == CODE_ERROR) return ctrl_char(XG_ERROR);
    ok = 1'b0;
    return ctrl_char(XG_ERROR);
  endfunction

  function automatic logic [6:0] char_code(xchar_t value);
    if (value.ctrl && value.data == XG_IDLE) return CODE_IDLE;
    return CODE_ERROR;
  endfunction

  function automatic xchar_t os_char(logic [3:0] ocode, output bit ok);
    ok = 1'b1;
    if (ocode == 4'h0) return ctrl_char(XG_SEQ);
    if (ocode == 4'hF) return ctrl_char(XG_SIG);
    ok = 1'b0;
    return ctrl_char(XG_ERROR);
  endfunction

  // Decode one block into eight characters; false for any block the
  // parser would count as a block error.
  function automatic bit decode_block(logic [65:0] block, output column_t column);
    logic [63:0] payload;
    logic [7:0] block_type;
    bit ok;
    bit lane_ok;
    int lane;
    payload = block[65:2];
    block_type = payload[7:0];
    ok = 1'b1;
    for (int k = 0; k < 8; k++) column[k] = ctrl_char(XG_ERROR);

    if (block[1:0] == SYNC_DATA) begin
      for (int k = 0; k < 8; k++) column[k] = data_char(octet(block, k));
      return 1'b1;
    end
    if (block[1:0] != SYNC_CTRL) return 1'b0;

    lane = term_lane(block_type);
    if (block_type == BT_IDLE) begin
      for (int k = 0; k < 8; k++) begin
        column[k] = code_char(payload[8 + 7 * k +: 7], lane_ok);
        ok = ok && lane_ok;
      end
    end else if (block_type == BT_START0) begin
      column[0] = ctrl_char(XG_START);
      for (int k = 1; k < 8; k++) column[k] = data_char(octet(block, k));
    end else if (block_type == BT_START4) begin
      for (int k = 0; k < 4; k++) begin
        column[k] = code_char(payload[8 + 7 * k +: 7], lane_ok);
        ok = ok && lane_ok;
      end
      column[4] = ctrl_char(XG_START);
      for (int k = 5; k < 8; k++) column[k] = data_char(octet(block, k));
    end else if (block_type == BT_OS0) begin
      column[0] = os_char(payload[35:32], lane_ok);
      ok = ok && lane_ok;
      for (int k = 1; k < 4; k++) column[k] = data_char(octet(block, k));
      for (int k = 4; k < 8; k++) begin
        column[k] = code_char(payload[36 + 7 * (k - 4) +: 7], lane_ok);
        ok = ok && lane_ok;
      end
    end else if (block_type == BT_OS4) begin
      for (int k = 0; k < 4; k++) begin
        column[k] = code_char(payload[8 + 7 * k +: 7], lane_ok);
        ok = ok && lane_ok;
      end
      column[4] = os_char(payload[39:36], lane_ok);
      ok = ok && lane_ok;
      for (int k = 5; k < 8; k++) column[k] = data_char(octet(block, k));
    end else if (lane >= 0) begin
      for (int k = 0; k < lane; k++) column[k] = data_char(octet(block, k + 1));
      column[lane] = ctrl_char(XG_TERM);
      for (int k = lane + 1; k < 8; k++) begin
        column[k] = code_char(payload[15 + 7 * lane + 7 * (k - lane - 1) +: 7], lane_ok);
        ok = ok && lane_ok;
      end
    end else begin
      ok = 1'b0;
    end
    return ok;
  endfunction

  function automatic bit is_control_lane(column_t column, int first, int last);
    for (int k = first; k <= last; k++) begin
      if (!column[k].ctrl) return 1'b0;
      if (column[k].data != XG_IDLE && column[k].data != XG_ERROR) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_data_lane(column_t column, int first, int last);
    for (int k = first; k <= last; k++) begin
      if (column[k].ctrl) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_os_char(xchar_t value);
    return value.ctrl && (value.data == XG_SEQ || value.data == XG_SIG);
  endfunction

  function automatic logic [3:0] os_code(xchar_t value);
    return (value.data == XG_SEQ) ? 4'h0 : 4'hF;
  endfunction

  // Encode eight characters as one block, as clause 49 does for the
  // block types of the client ports; false if the column has no such block.
  function automatic bit encode_column(column_t column, output logic [65:0] block);
    logic [63:0] payload;
    int lane;
    payload = '0;
    block = '0;

    if (is_data_lane(column, 0, 7)) begin
      for (int k = 0; k < 8; k++) payload[8 * k +: 8] = column[k].data;
      block = {payload, SYNC_DATA};
      return 1'b1;
    end

    lane = -1;
    for (int k = 0; k < 8; k++) begin
      if (lane < 0 && column[k].ctrl && column[k].data == XG_TERM) lane = k;
    end

    if (is_control_lane(column, 0, 7)) begin
      payload[7:0] = BT_IDLE;
      for (int k = 0; k < 8; k++) payload[8 + 7 * k +: 7] = char_code(column[k]);
    end else if (column[0] == ctrl_char(XG_START) && is_data_lane(column, 1, 7)) begin
      payload[7:0] = BT_START0;
      for (int k = 1; k < 8; k++) payload[8 * k +: 8] = column[k].data;
    end else if (is_control_lane(column, 0, 3) && column[4] == ctrl_char(XG_START) && is_data_lane(column, 5, 7)) begin
      payload[7:0] = BT_START4;
      for (int k = 0; k < 4; k++) payload[8 + 7 * k +: 7] = char_code(column[k]);
      for (int k = 5; k < 8; k++) payload[8 * k +: 8] = column[k].data;
    end else if (is_os_char(column[0]) && is_data_lane(column, 1, 3) && is_control_lane(column, 4, 7)) begin
      payload[7:0] = BT_OS0;
      for (int k = 1; k < 4; k++) payload[8 * k +: 8] = column[k].data;
      payload[35:32] = os_code(column[0]);
      for (int k = 4; k < 8; k++) payload[36 + 7 * (k - 4) +: 7] = char_code(column[k]);
    end else if (is_control_lane(column, 0, 3) && is_os_char(column[4]) && is_data_lane(column, 5, 7)) begin
      payload[7:0] = BT_OS4;
      for (int k = 0; k < 4; k++) payload[8 + 7 * k +: 7] = char_code(column[k]);
      payload[39:36] = os_code(column[4]);
      for (int k = 5; k < 8; k++) payload[8 * k +: 8] = column[k].data;
    end else if (lane >= 0 && (lane == 0 || is_data_lane(column, 0, lane - 1))
                 && (lane == 7 || is_control_lane(column, lane + 1, 7))) begin
      payload[7:0] = term_type(lane);
      for (int k = 0; k < lane; k++) payload[8 * (k + 1) +: 8] = column[k].data;
      for (int k = lane + 1; k < 8; k++) payload[15 + 7 * lane + 7 * (k - lane - 1) +: 7] = char_code(column[k]);
    end else begin
      return 1'b0;
    end
    block = {payload, SYNC_CTRL};
    return 1'b1;
  endfunction

  function automatic logic [65:0] idle_block();
    logic [65:0] block;
    column_t column;
    for (int k = 0; k < 8; k++) column[k] = ctrl_char(XG_IDLE);
    void'(encode_column(column, block));
    return block;
  endfunction

  function automatic logic [65:0] error_block();
    logic [65:0] block;
    column_t column;
    for (int k = 0; k < 8; k++) column[k] = ctrl_char(XG_ERROR);
    void'(encode_column(column, block));
    return block;
  endfunction

  // Frames as the bench and the line see them. The payload of a data
  // frame holds the preamble and SFD in front, with 8'h55 in place of /S/.
  localparam int FATE_MUST = 0;
  localparam int FATE_MAY = 1;
  localparam int FATE_DROP = 2;
  localparam int FATE_ANY = 3;

  class gfp_frame;
    int id;
    int client;
    int seq;
    bit os;
    logic [7:0] data[$];
    logic [7:0] upi;
    bit errored;
    int fate;
    realtime start_ns;
    realtime term_ns;
    realtime header_ns;
    realtime end_ns;
    bit slot_free;
    bit credit_held;
    int start_lane;
    int term_lane;

    function new(int client_index = 0);
      id = -1;
      client = client_index;
      seq = -1;
      os = 1'b0;
      upi = UPI_DATA;
      errored = 1'b0;
      fate = FATE_MUST;
      start_ns = 0;
      term_ns = 0;
      header_ns = 0;
      end_ns = 0;
      slot_free = 1'b0;
      credit_held = 1'b0;
      start_lane = -1;
      term_lane = -1;
    endfunction

    function gfp_frame copy();
      gfp_frame other;
      other = new(client);
      other.id = id;
      other.seq = seq;
      other.os = os;
      other.data = data;
      other.upi = upi;
      other.fate = fate;
      other.start_ns = start_ns;
      other.term_ns = term_ns;
      return other;
    endfunction
  endclass

  function automatic bit same_bytes(logic [7:0] left[$], logic [7:0] right[$]);
    if (left.size() != right.size()) return 1'b0;
    foreach (left[i]) begin
      if (left[i] !== right[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_prefix(logic [7:0] part[$], logic [7:0] whole[$]);
    if (part.size() > whole.size()) return 1'b0;
    foreach (part[i]) begin
      if (part[i] !== whole[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Frames expected at one port of one client, in order. A frame that
  // arrives may skip entries that are allowed to be lost, never a
  // FATE_MUST entry; a FATE_ANY entry may also arrive changed, as after
  // a descrambler that had to resynchronize.
  class frame_queue;
    gfp_frame items[$];
    int lost;

    function new();
      lost = 0;
    endfunction

    function void push(gfp_frame frame);
      items.push_back(frame);
    endfunction

    function int must_count();
      int count;
      count = 0;
      foreach (items[i]) begin
        if (items[i].fate == FATE_MUST) count++;
      end
      return count;
    endfunction

    function void weaken_all();
      foreach (items[i]) begin
        if (items[i].fate == FATE_MUST) items[i].fate = FATE_MAY;
      end
    endfunction

    function void weaken_started(realtime since_ns);
      foreach (items[i]) begin
        if (items[i].fate == FATE_MUST && items[i].start_ns > 0 && (items[i].term_ns == 0 || items[i].term_ns > since_ns))
          items[i].fate = FATE_MAY;
      end
    endfunction

    function bit fits(gfp_frame got, gfp_frame wanted);
      if (got.errored) begin
        if (wanted.fate == FATE_MUST) return 1'b0;
        if (got.data.size() > wanted.data.size()) return 1'b0;
        return is_prefix(got.data, wanted.data);
      end
      if (got.data.size() != wanted.data.size()) return 1'b0;
      return same_bytes(got.data, wanted.data);
    endfunction

    function gfp_frame match(gfp_frame got, output string message);
      int found;
      int any_index;
      int difference;
      found = -1;
      any_index = -1;
      message = "";
      for (int i = 0; i < items.size(); i++) begin
        if (fits(got, items[i])) begin
          if (items[i].fate == FATE_DROP) begin
            message = $sformatf("frame %0d of %0d bytes arrived but must be dropped", items[i].id, items[i].data.size());
          end else begin
            found = i;
            break;
          end
        end
        if (items[i].fate == FATE_ANY && any_index < 0) any_index = i;
        if (items[i].fate == FATE_MUST) break;
      end
      if (found < 0) found = any_index;

      // Resynchronize past lost frames, so that one loss is one error
      if (found < 0) begin
        for (int i = 0; i < items.size(); i++) begin
          if (found < 0 && items[i].fate != FATE_DROP && fits(got, items[i])) found = i;
        end
        if (found >= 0) begin
          int lost_index;
          lost_index = 0;
          while (lost_index < found && items[lost_index].fate != FATE_MUST) lost_index++;
          message = $sformatf("frame %0d arrived after %0d frames were lost, among them frame %0d (%0d bytes, start %0.1f ns, terminate %0.1f ns)",
                              items[found].id, found, items[lost_index].id, items[lost_index].data.size(),
                              items[lost_index].start_ns, items[lost_index].term_ns);
        end
      end

      if (found < 0) begin
        if (message.len() == 0) begin
          if (items.size() == 0) begin
            message = $sformatf("unexpected frame of %0d bytes%s", got.data.size(), got.errored ? ", cut" : "");
          end else begin
            difference = 0;
            while (difference < got.data.size() && difference < items[0].data.size()
                   && got.data[difference] === items[0].data[difference]) difference++;
            message = $sformatf("frame of %0d bytes%s does not match frame %0d (%0d bytes, fate %0d), first difference at byte %0d",
                                got.data.size(), got.errored ? ", cut" : "", items[0].id, items[0].data.size(),
                                items[0].fate, difference);
          end
        end
        return null;
      end
      for (int i = 0; i < found; i++) begin
        void'(items.pop_front());
        lost++;
      end
      return items.pop_front();
    endfunction
  endclass

  // Client RX stream: frames and ordered sets to characters, then to one
  // block per call. Frames start in lane 0 or 4.
  typedef struct {
    xchar_t ch;
    int id;
    int corrupt;
  } stream_entry_t;

  localparam int CORRUPT_NONE = 0;
  localparam int CORRUPT_SYNC = 1;
  localparam int CORRUPT_TYPE = 2;
  localparam int CORRUPT_IDLE_CODE = 3;
  localparam int CORRUPT_TYPE_66 = 4;

  class client_stream;
    stream_entry_t queue[$];
    int tail_position;
    int last_start;
    int last_term;
    int deficit;
    bit lane_rate;
    int blocks_sent;
    int owed;
    bit in_frame;
    int current_id;
    int popped;
    int flushed[$];

    function new();
      queue = {};
      popped = 0;
      tail_position = 0;
      last_start = 0;
      last_term = -100;
      deficit = 0;
      lane_rate = 1'b1;
      blocks_sent = 0;
      owed = 0;
      in_frame = 1'b0;
      current_id = -1;
    endfunction

    function void push_char(xchar_t value, int id = -1, int corrupt = CORRUPT_NONE);
      stream_entry_t entry;
      entry.ch = value;
      entry.id = id;
      entry.corrupt = corrupt;
      queue.push_back(entry);
      tail_position++;
    endfunction

    function void pad_to(int position);
      while (tail_position < position) push_char(ctrl_char(XG_IDLE));
    endfunction

    // The gap follows the deficit idle count of 802.3 clause 46, 12 bytes
    // on average with /T/ included, which is the minimum at the lane rate.
    function int start_position();
      int start;
      int remainder;
      start = last_term + 12;
      remainder = start % 4;
      if (deficit + remainder <= 3) begin
        start = start - remainder;
        deficit = deficit + remainder;
      end else begin
        start = start + 4 - remainder;
        deficit = deficit + remainder - 4;
      end
      if (start < tail_position) start = (tail_position + 3) / 4 * 4;
      return start;
    endfunction

    // Corrupt sets an error on the block that holds byte corrupt_at.
    function void add_frame(logic [7:0] payload[$], int id, int corrupt = CORRUPT_NONE, int corrupt_at = -1,
                            int start_lane = -1);
      int start;
      start = start_position();
      if (start_lane >= 0) begin
        while (start % 8 != start_lane) start = start + 4;
      end
      pad_to(start);
      last_start = start;
      push_char(ctrl_char(XG_START), id, (corrupt_at == 0) ? corrupt : CORRUPT_NONE);
      for (int i = 1; i < payload.size(); i++) begin
        push_char(data_char(payload[i]), -1, (corrupt_at == i) ? corrupt : CORRUPT_NONE);
      end
      last_term = tail_position;
      push_char(ctrl_char(XG_TERM), id, (corrupt_at == -2) ? corrupt : CORRUPT_NONE);
    endfunction

    function void add_ordered_set(logic [31:0] os_bytes);
      int start;
      start = (tail_position + 7) / 8 * 8;
      if (start < last_term + 4) start = (last_term + 4 + 7) / 8 * 8;
      pad_to(start);
      push_char(ctrl_char(os_bytes[31:24]));
      push_char(data_char(os_bytes[23:16]));
      push_char(data_char(os_bytes[15:8]));
      push_char(data_char(os_bytes[7:0]));
      for (int k = 4; k < 8; k++) push_char(ctrl_char(XG_IDLE));
    endfunction

    function void add_error_column(int corrupt);
      pad_to((tail_position + 7) / 8 * 8);
      push_char(ctrl_char(XG_IDLE), -1, corrupt);
      for (int k = 1; k < 8; k++) push_char(ctrl_char(XG_IDLE));
    endfunction

    function int pending();
      return queue.size();
    endfunction

    function int chars_to_term(int limit);
      for (int i = 0; i < queue.size() && i < limit; i++) begin
        if (queue[i].ch == ctrl_char(XG_TERM)) return i;
      end
      return -1;
    endfunction

    // Empties the stream at a reset. The ids of the frames that were in it
    // are left in flushed.
    function void flush();
      foreach (queue[i]) begin
        if (queue[i].ch == ctrl_char(XG_START)) flushed.push_back(queue[i].id);
      end
      if (in_frame) flushed.push_back(current_id);
      queue = {};
      tail_position = popped;
      in_frame = 1'b0;
      owed = 0;
      blocks_sent = 0;
    endfunction

    // Drops what is left of the frame being sent; the caller is told its id.
    function int cut_frame();
      int id;
      id = current_id;
      if (!in_frame) return -1;
      while (queue.size() > 0 && !(queue[0].ch == ctrl_char(XG_TERM))) void'(queue.pop_front());
      if (queue.size() > 0) queue[0].ch = ctrl_char(XG_IDLE);
      in_frame = 1'b0;
      return id;
    endfunction

    // One block. The client bus has 33 slots for every 32 lane blocks, so
    // with lane_rate set one idle block is owed per 32 blocks and sent at
    // the next gap, as the PCS would fill the spare slot.
    function logic [65:0] next_block(output int started_id, output int ended_id);
      column_t column;
      logic [65:0] block;
      int corrupt;
      started_id = -1;
      ended_id = -1;

      if (lane_rate && owed > 0 && !in_frame) begin
        owed--;
        return idle_block();
      end

      if (queue.size() < 8) pad_to(tail_position + 8 - queue.size());
      popped = popped + 8;
      corrupt = CORRUPT_NONE;
      for (int k = 0; k < 8; k++) begin
        stream_entry_t entry;
        entry = queue.pop_front();
        column[k] = entry.ch;
        if (entry.corrupt != CORRUPT_NONE) corrupt = entry.corrupt;
        if (entry.ch == ctrl_char(XG_START)) begin
          in_frame = 1'b1;
          current_id = entry.id;
          started_id = entry.id;
        end
        if (entry.ch == ctrl_char(XG_TERM) && in_frame) begin
          in_frame = 1'b0;
          ended_id = entry.id;
        end
      end
      if (!encode_column(column, block)) block = error_block();

      case (corrupt)
        CORRUPT_SYNC: block[1:0] = 2'b11;
        CORRUPT_TYPE: block = {block[65:10], 8'h55, SYNC_CTRL};
        CORRUPT_TYPE_66: block = {block[65:10], 8'h66, SYNC_CTRL};
        CORRUPT_IDLE_CODE: block[16:10] = 7'h2D;
        default: ;
      endcase

      blocks_sent++;
      if (blocks_sent % 32 == 0) owed++;
      return block;
    endfunction
  endclass

  // Client TX sink: blocks back to frames and ordered sets, with the
  // encoder's rules on start lanes and gaps checked.
  class client_sink;
    int client;
    bit in_frame;
    gfp_frame current;
    gfp_frame frames[$];
    logic [31:0] ordered_sets[$];
    int os_block_index[$];
    string errors[$];
    int blocks;
    int busy_blocks;
    int gap_chars;
    bit seen_term;
    int first_start_block;

    function new(int client_index);
      client = client_index;
      first_start_block = -1;
      in_frame = 1'b0;
      blocks = 0;
      busy_blocks = 0;
      gap_chars = 100;
      seen_term = 1'b0;
    endfunction

    function void abort(realtime now_ns);
      if (in_frame) begin
        current.errored = 1'b1;
        current.end_ns = now_ns;
        frames.push_back(current);
      end
      in_frame = 1'b0;
      seen_term = 1'b0;
      gap_chars = 100;
    endfunction

    function void push_block(logic [65:0] block, realtime now_ns);
      column_t column;
      bit pure_idle;
      int os_lane;
      bit error_block_seen;
      error_block_seen = (block == error_block());
      if (!decode_block(block, column))
        errors.push_back($sformatf("client %0d: block %h is no valid 66b block", client, block));
      blocks++;
      pure_idle = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (!(column[k] == ctrl_char(XG_IDLE))) pure_idle = 1'b0;
      end
      if (!pure_idle) busy_blocks++;

      os_lane = -1;
      if (block[1:0] == SYNC_CTRL && block[9:2] == BT_OS0) os_lane = 0;
      if (block[1:0] == SYNC_CTRL && block[9:2] == BT_OS4) os_lane = 4;
      if (os_lane >= 0) begin
        if (in_frame) begin
          errors.push_back($sformatf("client %0d: ordered set inside a frame", client));
          abort(now_ns);
        end
        ordered_sets.push_back({column[os_lane].data, column[os_lane + 1].data,
                                column[os_lane + 2].data, column[os_lane + 3].data});
        os_block_index.push_back(blocks);
        gap_chars = gap_chars + 8;
        return;
      end
      if (error_block_seen && !in_frame) begin
        errors.push_back($sformatf("client %0d: error block outside a frame", client));
        return;
      end

      for (int k = 0; k < 8; k++) begin
        xchar_t value;
        value = column[k];
        if (value == ctrl_char(XG_START)) begin
          if (in_frame) begin
            errors.push_back($sformatf("client %0d: start inside a frame", client));
            abort(now_ns);
          end
          if (k != 0 && k != 4) errors.push_back($sformatf("client %0d: start in lane %0d", client, k));
          if (seen_term && gap_chars < 5)
            errors.push_back($sformatf("client %0d: %0d idle characters after /T/", client, gap_chars));
          if (first_start_block < 0) first_start_block = blocks;
          current = new(client);
          current.data.push_back(8'h55);
          current.start_ns = now_ns;
          in_frame = 1'b1;
        end else if (in_frame) begin
          if (!value.ctrl) begin
            current.data.push_back(value.data);
          end else if (value.data == XG_TERM) begin
            current.end_ns = now_ns;
            frames.push_back(current);
            in_frame = 1'b0;
            seen_term = 1'b1;
            gap_chars = 0;
          end else if (value.data == XG_ERROR) begin
            abort(now_ns);
          end else begin
            errors.push_back($sformatf("client %0d: control %h inside a frame", client, value.data));
            abort(now_ns);
          end
        end else if (value.ctrl) begin
          gap_chars++;
        end else begin
          errors.push_back($sformatf("client %0d: data %h outside a frame", client, value.data));
        end
      end
    endfunction
  endclass

  // Line stream source for one client: GFP frames to 64-bit words with
  // idle fill and x^43 scrambling of the payload area.
  class gfp_line_source;
    logic [7:0] bytes[$];
    bit in_area[$];
    x43_scrambler scrambler;

    function new();
      scrambler = new();
    endfunction

    function void push_byte(logic [7:0] value, bit area);
      bytes.push_back(value);
      in_area.push_back(area);
    endfunction

    function void push_header(logic [31:0] header, bit area);
      for (int k = 3; k >= 0; k--) push_byte(header[8 * k +: 8], area);
    endfunction

    function void push_idle();
      push_header(core_header(16'h0000), 1'b0);
    endfunction

    // Flips give the bits to invert in the core header and type header,
    // so that HEC errors can be injected.
    function void push_frame(logic [7:0] payload[$], logic [7:0] upi, int pli = -1,
                             logic [31:0] core_flip = '0, logic [31:0] type_flip = '0);
      int length;
      length = (pli < 0) ? payload.size() + 4 : pli;
      push_header(core_header(length[15:0]) ^ core_flip, 1'b0);
      push_header(type_header(upi) ^ type_flip, 1'b1);
      for (int i = 0; i < length - 4; i++) push_byte((i < payload.size()) ? payload[i] : 8'h00, 1'b1);
    endfunction

    function void push_garbage(int count);
      for (int i = 0; i < count; i++) push_byte(8'($urandom), 1'b0);
    endfunction

    function int pending();
      return bytes.size();
    endfunction

    function logic [63:0] next_word();
      logic [63:0] word;
      while (bytes.size() < 8) push_idle();
      for (int k = 0; k < 8; k++) begin
        logic [7:0] value;
        value = bytes.pop_front();
        if (in_area.pop_front()) value = scrambler.scramble(value);
        word[63 - 8 * k -: 8] = value;
      end
      return word;
    endfunction
  endclass

  // Line stream sink for one client. It starts delineated at the first
  // word after reset, checks every core header, type header and UPI, and
  // hunts byte by byte for a valid core header after an error.
  class gfp_line_sink;
    int client;
    x43_scrambler scrambler;
    bit synced;
    logic [7:0] header[$];
    logic [7:0] area[$];
    int area_left;
    logic [15:0] pli;
    realtime header_ns;
    gfp_frame frames[$];
    string errors[$];
    int headers_seen;

    function new(int client_index);
      client = client_index;
      restart();
    endfunction

    function void restart();
      scrambler = new();
      synced = 1'b1;
      header = {};
      area = {};
      area_left = 0;
      header_ns = 0;
    endfunction

    function bit header_ok(logic [31:0] value);
      logic [31:0] plain;
      plain = value ^ CORE_XOR;
      return crc16(plain[31:24], plain[23:16]) == plain[15:0];
    endfunction

    function void take_byte(logic [7:0] value, realtime now_ns);
      logic [31:0] word;
      if (area_left > 0) begin
        area.push_back(scrambler.descramble(value));
        area_left--;
        if (area_left == 0) finish_frame(now_ns);
        return;
      end

      if (header.size() == 0) header_ns = now_ns;
      header.push_back(value);
      if (header.size() < 4) return;
      word = {header[0], header[1], header[2], header[3]};
      if (!header_ok(word)) begin
        if (synced) errors.push_back($sformatf("client %0d: cHEC error in core header %h", client, word));
        synced = 1'b0;
        void'(header.pop_front());
        return;
      end
      synced = 1'b1;
      header = {};
      word = word ^ CORE_XOR;
      pli = word[31:16];
      if (pli != 0 && pli < 4) begin
        errors.push_back($sformatf("client %0d: PLI %0d", client, pli));
      end else if (pli != 0) begin
        headers_seen++;
        area = {};
        area_left = 32'(pli);
      end
    endfunction

    function void finish_frame(realtime now_ns);
      gfp_frame frame;
      logic [15:0] type_field;
      frame = new(client);
      type_field = {area[0], area[1]};
      if (crc16(area[0], area[1]) != {area[2], area[3]})
        errors.push_back($sformatf("client %0d: tHEC error, type %h", client, type_field));
      if (type_field[15:8] != 8'h00)
        errors.push_back($sformatf("client %0d: type field %h", client, type_field));
      frame.upi = type_field[7:0];
      frame.os = (frame.upi == UPI_OS);
      if (frame.upi != UPI_DATA && frame.upi != UPI_OS)
        errors.push_back($sformatf("client %0d: UPI %h", client, frame.upi));
      for (int i = 4; i < area.size(); i++) frame.data.push_back(area[i]);
      frame.header_ns = header_ns;
      frame.end_ns = now_ns;
      frames.push_back(frame);
      area = {};
    endfunction

    function void push_word(logic [63:0] word, realtime now_ns);
      for (int k = 0; k < 8; k++) take_byte(word[63 - 8 * k -: 8], now_ns);
    endfunction

    // True once the bytes of a core header seen so far show a PLI that
    // is not zero, so that the word holding them counts as a header word.
    function bit data_header_started();
      if (area_left != 0 || header.size() == 0) return 1'b0;
      if (header[0] != CORE_XOR[31:24]) return 1'b1;
      if (header.size() >= 2 && header[1] != CORE_XOR[23:16]) return 1'b1;
      return 1'b0;
    endfunction
  endclass

endpackage
