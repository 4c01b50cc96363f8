`timescale 1ns/1ps

package reference_vectors_pkg;

  import flit_pkg::*;
  import bench_report_pkg::*;

  // Every vector file must exist and hold at least this many vectors, so that a truncated file fails.
  localparam int MIN_CRC_VECTORS = 50;
  localparam int MIN_FLIT_VECTORS = 60;
  localparam int MIN_WINDOW_VECTORS = 100;
  localparam int RULES = 8;

  function automatic int open_vectors(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      bench_fail($sformatf("reference vectors %s cannot be read", path));
    return handle;
  endfunction

  function automatic void check_crc(string path);
    int handle;
    int count;
    string line;
    string kind;
    payload_t payload;
    logic [15:0] crc;
    handle = open_vectors(path);
    if (handle == 0)
      return;
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %h %h", kind, payload, crc) != 3 || kind != "crc") begin
        bench_fail($sformatf("unreadable line in %s: %s", path, line));
        continue;
      end
      count++;
      if (crc16(payload) !== crc)
        bench_fail($sformatf("bench CRC %04h, model CRC %04h for payload %h", crc16(payload), crc, payload));
    end
    $fclose(handle);
    if (count < MIN_CRC_VECTORS)
      bench_fail($sformatf("%s holds %0d vectors, expected at least %0d", path, count, MIN_CRC_VECTORS));
  endfunction

  function automatic void check_flits(string path);
    int handle;
    int count;
    string line;
    string kind;
    int ctl, ack, crd0, crd1, field_a, field_b;
    int fmt[4];
    logic [127:0] area[4];
    logic [95:0] area0;
    flit_t image;
    flit_t built;
    int f[9];
    logic [45:0] addr;
    logic [79:0] message;
    logic [79:0] expected;

    handle = open_vectors(path);
    if (handle == 0)
      return;
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", kind));
      count++;
      case (kind)
        "control": begin
          if ($sscanf(line, "%s %h %h %h %h %h %h %h", kind, ctl, ack, crd0, crd1, field_a, field_b, image) != 8) begin
            bench_fail($sformatf("unreadable line in %s: %s", path, line));
            continue;
          end
          built = control_flit(ctl, ack, crd0, crd1, field_a, field_b);
          if (built !== image)
            bench_fail($sformatf("bench %s flit %h differs from the model's %h", flit_name(image), built, image));
          if (!crc_good(image) || ctl_of(image) != ctl || ack_of(image) != ack || crd0_of(image) != crd0 ||
              crd1_of(image) != crd1 || !is_control(image))
            bench_fail($sformatf("bench reads the model's control flit %h wrongly", image));
        end
        "frame_inverted": begin
          if ($sscanf(line, "%s %h", kind, image) != 2) begin
            bench_fail($sformatf("unreadable line in %s: %s", path, line));
            continue;
          end
          built = retry_frame_flit();
          built = seal_inverted(built[511:0]);
          if (built !== image || crc_good(image))
            bench_fail($sformatf("bench inverted-CRC RETRY.Frame %h differs from the model's %h", built, image));
        end
        "protocol": begin
          if ($sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h", kind, ack, crd0, crd1, fmt[0], fmt[1], fmt[2],
                      fmt[3], area0, area[1], area[2], area[3], image) != 13) begin
            bench_fail($sformatf("unreadable line in %s: %s", path, line));
            continue;
          end
          area[0] = {32'h0, area0};
          built = protocol_flit(ack, crd0, crd1, fmt, area);
          if (built !== image)
            bench_fail($sformatf("bench protocol flit %h differs from the model's %h", built, image));
          for (int slot = 0; slot < 4; slot++)
            if (fmt_of(image, slot) != fmt[slot] || area_of(image, slot) !== area[slot])
              bench_fail($sformatf("bench reads slot %0d of the model's protocol flit wrongly", slot));
        end
        "m2s_req", "m2s_rwd": begin
          if ($sscanf(line, "%s %h %h %h %h %h %h %h %h", kind, f[0], f[1], f[2], f[3], f[4], addr, f[5], f[6]) != 9) begin
            bench_fail($sformatf("unreadable line in %s: %s", path, line));
            continue;
          end
          if (kind == "m2s_req") begin
            void'($sscanf(line, "%s %h %h %h %h %h %h %h %h %h", kind, f[0], f[1], f[2], f[3], f[4], addr, f[5], f[6], expected));
            message = {1'b0, m2s_req_message(f[0], f[1], f[2], f[3], f[4], addr, f[5], f[6])};
          end else begin
            void'($sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h", kind, f[0], f[1], f[2], f[3], f[4], addr, f[5], f[6],
                          f[7], expected));
            message = m2s_rwd_message(f[0], f[1], f[2], f[3], f[4], addr, f[5], f[6], f[7][0]);
          end
          if (message !== expected)
            bench_fail($sformatf("bench %s layout %h differs from the model's %h", kind, message, expected));
        end
        "s2m_ndr": begin
          if ($sscanf(line, "%s %h %h %h %h %h %h %h", kind, f[0], f[1], f[2], f[3], f[4], f[5], expected) != 8) begin
            bench_fail($sformatf("unreadable line in %s: %s", path, line));
            continue;
          end
          message = {51'h0, s2m_ndr_message(f[0], f[1], f[2], f[3], f[4], f[5])};
          if (message !== expected)
            bench_fail($sformatf("bench S2M NDR layout %h differs from the model's %h", message, expected));
        end
        "s2m_drs": begin
          if ($sscanf(line, "%s %h %h %h %h %h %h %h %h", kind, f[0], f[1], f[2], f[3], f[4], f[5], f[6], expected) != 9) begin
            bench_fail($sformatf("unreadable line in %s: %s", path, line));
            continue;
          end
          message = {50'h0, s2m_drs_message(f[0], f[1], f[2], f[3], f[4][0], f[5], f[6])};
          if (message !== expected)
            bench_fail($sformatf("bench S2M DRS layout %h differs from the model's %h", message, expected));
        end
        default:
          bench_fail($sformatf("unknown vector kind in %s: %s", path, line));
      endcase
    end
    $fclose(handle);
    if (count < MIN_FLIT_VECTORS)
      bench_fail($sformatf("%s holds %0d vectors, expected at least %0d", path, count, MIN_FLIT_VECTORS));
  endfunction

  function automatic void check_window(string path);
    int handle;
    int count;
    string line;
    string kind;
    int wr_ptr, oldest, eseq, in_window, empty, replay;
    bit bench_empty;
    int bench_count;
    bit bench_in_window;
    handle = open_vectors(path);
    if (handle == 0)
      return;
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %h %h %h %h %h %h", kind, wr_ptr, oldest, eseq, in_window, empty, replay) != 7 ||
          kind != "window") begin
        bench_fail($sformatf("unreadable line in %s: %s", path, line));
        continue;
      end
      count++;
      bench_in_window = retry_window(wr_ptr, oldest, eseq, bench_empty, bench_count);
      if (bench_in_window != in_window[0] || (in_window != 0 && (bench_empty != empty[0] || bench_count != replay)))
        bench_fail($sformatf("bench window rule (%0d, %0d, %0d) for wr_ptr %0d, oldest %0d, eseq %0d; model (%0d, %0d, %0d)",
                             bench_in_window, bench_empty, bench_count, wr_ptr, oldest, eseq, in_window, empty, replay));
    end
    $fclose(handle);
    if (count < MIN_WINDOW_VECTORS)
      bench_fail($sformatf("%s holds %0d vectors, expected at least %0d", path, count, MIN_WINDOW_VECTORS));
  endfunction

  function automatic void check_rules(string path);
    int handle;
    int count;
    string line;
    string kind;
    string name;
    int value;
    int bench_value;
    handle = open_vectors(path);
    if (handle == 0)
      return;
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %s %h", kind, name, value) != 3 || kind != "rule") begin
        bench_fail($sformatf("unreadable line in %s: %s", path, line));
        continue;
      end
      count++;
      case (name)
        "retry_frames": bench_value = RETRY_FRAMES;
        "max_unacked": bench_value = MAX_UNACKED;
        "max_unacked_protocol": bench_value = MAX_UNACKED_PROTOCOL;
        "max_unacked_llcrd": bench_value = MAX_UNACKED_LLCRD;
        "first_replay_cycle": bench_value = FIRST_REPLAY_CYCLE;
        "retry_latency_limit": bench_value = RETRY_LATENCY_LIMIT;
        "tx_stop_level": bench_value = TX_STOP_LEVEL;
        "init_version": bench_value = INIT_VERSION;
        default: begin
          bench_fail($sformatf("unknown rule in %s: %s", path, name));
          bench_value = value;
        end
      endcase
      if (bench_value != value)
        bench_fail($sformatf("bench uses %s = %0d, the model %0d", name, bench_value, value));
    end
    $fclose(handle);
    if (count != RULES)
      bench_fail($sformatf("%s holds %0d rules, expected %0d", path, count, RULES));
  endfunction

  function automatic void check_all();
    check_crc("tests/cases/crc_vectors.txt");
    check_flits("tests/cases/flit_vectors.txt");
    check_window("tests/cases/window_vectors.txt");
    check_rules("tests/cases/retry_rules.txt");
  endfunction

endpackage
