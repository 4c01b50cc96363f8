`timescale 1ns/1ps

package flit_pkg;

  // FLIT FORMAT

  typedef logic [527:0] flit_t;
  typedef logic [511:0] payload_t;
  typedef logic [511:0] data_t;

  localparam int CTL_LLCRD = 0;
  localparam int CTL_RETRY_REQ = 1;
  localparam int CTL_RETRY_ACK = 2;
  localparam int CTL_RETRY_FRAME = 3;
  localparam int CTL_INIT_PARAM = 4;

  localparam int FMT_EMPTY = 0;
  localparam int FMT_M2S_REQ = 1;
  localparam int FMT_M2S_RWD = 2;
  localparam int FMT_S2M_NDR = 3;
  localparam int FMT_S2M_DRS = 4;
  localparam int FMT_DATA = 5;
  localparam int FMT_RESERVED = 6;

  localparam int INIT_VERSION = 1;

  // RETRY RULES

  localparam int RETRY_FRAMES = 5;
  localparam int MAX_UNACKED = 255;
  localparam int MAX_UNACKED_PROTOCOL = 253;
  localparam int MAX_UNACKED_LLCRD = 254;
  localparam int FIRST_REPLAY_CYCLE = 10;
  localparam int RETRY_LATENCY_LIMIT = 11;
  localparam int TX_STOP_LEVEL = 16;

  // REGISTERS

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_RETRY_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_RETRY_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_ACK_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_ACK_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_CREDIT_INIT = 12'h01C;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h020;
  localparam logic [11:0] REG_RETRY_REQS_SENT = 12'h024;
  localparam logic [11:0] REG_RETRY_REQS_RECEIVED = 12'h028;
  localparam logic [11:0] REG_WINDOW_ERRORS = 12'h02C;
  localparam logic [11:0] REG_RX_DROPS = 12'h030;
  localparam logic [11:0] REG_REINITS = 12'h034;
  localparam logic [11:0] REG_PROTOCOL_ERRORS = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h544C_0100;
  localparam int RX_QUEUE_DEPTH = 4;

  // CRC-16

  function automatic logic [15:0] crc16(payload_t payload);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 0; i < 512; i++) begin
      feedback = crc[15] ^ payload[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'hF053;
    end
    return crc;
  endfunction

  function automatic flit_t seal(payload_t payload);
    return {crc16(payload), payload};
  endfunction

  function automatic flit_t seal_inverted(payload_t payload);
    return {~crc16(payload), payload};
  endfunction

  function automatic bit crc_good(flit_t flit);
    return flit[527:512] == crc16(flit[511:0]);
  endfunction

  // HEADER FIELDS

  function automatic bit is_control(flit_t flit);
    return flit[0];
  endfunction

  function automatic int ctl_of(flit_t flit);
    return int'(flit[3:1]);
  endfunction

  function automatic int ack_of(flit_t flit);
    return int'(flit[11:4]);
  endfunction

  function automatic int crd0_of(flit_t flit);
    return int'(flit[15:12]);
  endfunction

  function automatic int crd1_of(flit_t flit);
    return int'(flit[19:16]);
  endfunction

  function automatic int fmt_of(flit_t flit, int slot);
    return int'(flit[20 + 3 * slot +: 3]);
  endfunction

  function automatic logic [127:0] area_of(flit_t flit, int slot);
    if (slot == 0)
      return {32'h0, flit[127:32]};
    return flit[128 * slot +: 128];
  endfunction

  function automatic bit is_sequenced(flit_t flit);
    return !flit[0] || int'(flit[3:1]) == CTL_LLCRD;
  endfunction

  function automatic logic [31:0] header(bit control, int ctl, int ack, int crd0, int crd1, int fmt[4]);
    logic [31:0] value;
    value = '0;
    value[0] = control;
    value[3:1] = 3'(ctl);
    value[11:4] = 8'(ack);
    value[15:12] = 4'(crd0);
    value[19:16] = 4'(crd1);
    for (int slot = 0; slot < 4; slot++)
      value[20 + 3 * slot +: 3] = 3'(fmt[slot]);
    return value;
  endfunction

  // FLIT BUILDERS

  function automatic flit_t control_flit(int ctl, int ack, int crd0, int crd1, int field_a, int field_b);
    payload_t payload;
    int no_fmt[4] = '{0, 0, 0, 0};
    payload = '0;
    payload[31:0] = header(1'b1, ctl, ack, crd0, crd1, no_fmt);
    case (ctl)
      CTL_RETRY_REQ: begin
        payload[39:32] = 8'(field_a);
        payload[47:40] = 8'(field_b);
      end
      CTL_RETRY_ACK: begin
        payload[39:32] = 8'(field_a);
        payload[40] = field_b[0];
      end
      CTL_INIT_PARAM:
        payload[39:32] = 8'(field_a);
      default: ;
    endcase
    return seal(payload);
  endfunction

  function automatic flit_t llcrd_flit(int ack, int crd0, int crd1);
    return control_flit(CTL_LLCRD, ack, crd0, crd1, 0, 0);
  endfunction

  function automatic flit_t retry_req_flit(int eseq, int count);
    return control_flit(CTL_RETRY_REQ, 0, 0, 0, eseq, count);
  endfunction

  function automatic flit_t retry_ack_flit(int seq, bit empty);
    return control_flit(CTL_RETRY_ACK, 0, 0, 0, seq, int'(empty));
  endfunction

  function automatic flit_t retry_frame_flit();
    return control_flit(CTL_RETRY_FRAME, 0, 0, 0, 0, 0);
  endfunction

  function automatic flit_t init_param_flit();
    return control_flit(CTL_INIT_PARAM, 0, 0, 0, INIT_VERSION, 0);
  endfunction

  function automatic flit_t protocol_flit(int ack, int crd0, int crd1, int fmt[4], logic [127:0] area[4]);
    payload_t payload;
    payload = '0;
    payload[31:0] = header(1'b0, 0, ack, crd0, crd1, fmt);
    payload[127:32] = area[0][95:0];
    for (int slot = 1; slot < 4; slot++)
      payload[128 * slot +: 128] = area[slot];
    return seal(payload);
  endfunction

  // MESSAGE LAYOUTS

  function automatic logic [78:0] m2s_req_message(int opcode, int snp_type, int meta_field, int meta_value,
                                                  int tag, logic [45:0] addr, int ld_id, int tc);
    logic [78:0] value;
    value[3:0] = 4'(opcode);
    value[6:4] = 3'(snp_type);
    value[8:7] = 2'(meta_field);
    value[10:9] = 2'(meta_value);
    value[26:11] = 16'(tag);
    value[72:27] = addr;
    value[76:73] = 4'(ld_id);
    value[78:77] = 2'(tc);
    return value;
  endfunction

  function automatic logic [79:0] m2s_rwd_message(int opcode, int snp_type, int meta_field, int meta_value,
                                                  int tag, logic [45:0] addr, int ld_id, int tc, bit poison);
    return {poison, m2s_req_message(opcode, snp_type, meta_field, meta_value, tag, addr, ld_id, tc)};
  endfunction

  function automatic logic [28:0] s2m_ndr_message(int opcode, int meta_field, int meta_value, int tag,
                                                  int ld_id, int dev_load);
    logic [28:0] value;
    value[2:0] = 3'(opcode);
    value[4:3] = 2'(meta_field);
    value[6:5] = 2'(meta_value);
    value[22:7] = 16'(tag);
    value[26:23] = 4'(ld_id);
    value[28:27] = 2'(dev_load);
    return value;
  endfunction

  function automatic logic [29:0] s2m_drs_message(int opcode, int meta_field, int meta_value, int tag,
                                                  bit poison, int ld_id, int dev_load);
    logic [29:0] value;
    value[2:0] = 3'(opcode);
    value[4:3] = 2'(meta_field);
    value[6:5] = 2'(meta_value);
    value[22:7] = 16'(tag);
    value[23] = poison;
    value[27:24] = 4'(ld_id);
    value[29:28] = 2'(dev_load);
    return value;
  endfunction

  // RETRY WINDOW

  function automatic bit retry_window(int wr_ptr, int oldest, int eseq, output bit empty, output int count);
    int outstanding;
    int distance;
    outstanding = (wr_ptr - oldest) & 255;
    distance = (eseq - oldest) & 255;
    empty = distance == outstanding;
    count = outstanding - distance;
    if (distance > outstanding) begin
      empty = 1'b0;
      count = 0;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // RANDOM WIDE VALUES

  function automatic logic [127:0] random128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic data_t random_data();
    data_t value;
    for (int k = 0; k < 16; k++)
      value[32 * k +: 32] = $urandom();
    return value;
  endfunction

  function automatic string flit_name(flit_t flit);
    if (!flit[0])
      return "protocol";
    case (int'(flit[3:1]))
      CTL_LLCRD: return "LLCRD";
      CTL_RETRY_REQ: return "RETRY.Req";
      CTL_RETRY_ACK: return "RETRY.Ack";
      CTL_RETRY_FRAME: return "RETRY.Frame";
      CTL_INIT_PARAM: return "INIT.Param";
      default: return "reserved";
    endcase
  endfunction

endpackage
