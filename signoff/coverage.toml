# COVERAGE EXCLUSIONS

[[coverage.exclude]]
module = "ack_credit"
text = ["assign ack_owed_next = field_bind ? {7'd0, accept_valid} : (ack_sum[8] ? 8'hFF : ack_sum[7:0]);"]
reason = "Acks owed can never pass 255. They count flits accepted from the peer and not yet acknowledged, and the peer sends a sequenced flit only while at most 254 of its flits are unacknowledged."

[[coverage.exclude]]
module = "retry_local"
text = ["if (ack_received) begin"]
reason = "A start and a matching RETRY.Ack meet in one cycle only when the RX FIFO flush ends with a RETRY.Ack at decode, or when ACTIVE entry after flits dropped in INIT meets one. The RX FIFO is empty and the CRC stages have drained for the whole flush, and at ACTIVE entry the block has sent no RETRY.Req that the peer could answer."
