`timescale 1ns/1ps

package scoreboard_pkg;

  import bench_report_pkg::*;

  localparam int M2S_REQ = 0;
  localparam int M2S_RWD = 1;
  localparam int S2M_NDR = 2;
  localparam int S2M_DRS = 3;
  localparam int CHANNELS = 4;

  typedef logic [591:0] message_t;                  // {data, header}

  typedef struct {
    message_t message;
    bit optional;
    realtime sent_at;
  } entry_t;

  function automatic string channel_name(int channel);
    case (channel)
      M2S_REQ: return "M2S Req";
      M2S_RWD: return "M2S RwD";
      S2M_NDR: return "S2M NDR";
      default: return "S2M DRS";
    endcase
  endfunction

  function automatic int tag_of(int channel, message_t message);
    return (channel <= M2S_RWD) ? int'(message[26:11]) : int'(message[22:7]);
  endfunction

  class Scoreboard;

    entry_t expected[CHANNELS][$];
    int sent[CHANNELS];
    int delivered[CHANNELS];
    int lost[CHANNELS];
    realtime latency_sum[CHANNELS];
    realtime latency_max[CHANNELS];
    realtime latency_min[CHANNELS];
    int latency_count[CHANNELS];
    bit measuring;
    bit trace;

    function new();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        sent[channel] = 0;
        delivered[channel] = 0;
        lost[channel] = 0;
        latency_sum[channel] = 0.0;
        latency_max[channel] = 0.0;
        latency_min[channel] = 1.0e9;
        latency_count[channel] = 0;
      end
      measuring = 1'b0;
      trace = 1'b0;
    endfunction

    function void expect_message(int channel, message_t message, bit optional, realtime now);
      entry_t entry;
      entry.message = message;
      entry.optional = optional;
      entry.sent_at = now;
      expected[channel].push_back(entry);
      sent[channel]++;
      if (trace)
        $display("TRACE %0.3f expect %s tag %04h%s", now, channel_name(channel), tag_of(channel, message),
                 pick(optional, " optional", ""));
    endfunction

    // Delivered messages must match the oldest entry. Entries marked optional may be skipped, because a link-down
    // may have lost them, but never delivered twice.
    function void observe(int channel, message_t message, realtime now);
      int index;
      realtime latency;
      index = -1;
      for (int k = 0; k < expected[channel].size(); k++) begin
        if (expected[channel][k].message == message) begin
          index = k;
          break;
        end
        if (!expected[channel][k].optional)
          break;
      end
      if (index < 0) begin
        if (expected[channel].size() == 0)
          bench_fail($sformatf("%s tag %04h delivered with nothing outstanding (duplicate or corrupt)",
                               channel_name(channel), tag_of(channel, message)));
        else
          bench_fail($sformatf("%s tag %04h delivered, expected tag %04h next (lost, duplicate, reordered or corrupt)",
                               channel_name(channel), tag_of(channel, message),
                               tag_of(channel, expected[channel][0].message)));
        return;
      end
      for (int k = 0; k < index; k++) begin
        lost[channel]++;
        void'(expected[channel].pop_front());
      end
      latency = now - expected[channel][0].sent_at;
      if (measuring) begin
        latency_sum[channel] += latency;
        latency_count[channel]++;
        if (latency > latency_max[channel])
          latency_max[channel] = latency;
        if (latency < latency_min[channel])
          latency_min[channel] = latency;
      end
      void'(expected[channel].pop_front());
      delivered[channel]++;
    endfunction

    function void mark_optional(int first_channel, int last_channel);
      if (trace)
        $display("TRACE %0.3f outstanding messages may be lost", $realtime);
      for (int channel = first_channel; channel <= last_channel; channel++)
        for (int k = 0; k < expected[channel].size(); k++)
          expected[channel][k].optional = 1'b1;
    endfunction

    function int required_outstanding();
      int count;
      count = 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        foreach (expected[channel][k])
          if (!expected[channel][k].optional)
            count++;
      return count;
    endfunction

    function void report_outstanding();
      for (int channel = 0; channel < CHANNELS; channel++)
        foreach (expected[channel][k])
          if (!expected[channel][k].optional) begin
            bench_fail($sformatf("%s tag %04h sent at %0.3f ns never delivered", channel_name(channel),
                                 tag_of(channel, expected[channel][k].message), expected[channel][k].sent_at));
            break;
          end
    endfunction

    function void drop_optional();
      for (int channel = 0; channel < CHANNELS; channel++)
        while (expected[channel].size() > 0 && expected[channel][0].optional) begin
          void'(expected[channel].pop_front());
          lost[channel]++;
        end
    endfunction

  endclass

endpackage
