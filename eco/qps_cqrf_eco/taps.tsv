# Patch port	Base instance	Pin
rst_n	u_reset_sync.stage3	QN
b_valid_n	u_cmp_engine.b_valid	QN
b_kind_n[0]	u_cmp_engine.b_kind[0]	QN
b_kind_n[1]	u_cmp_engine.b_kind[1]	QN
cqe_held_n	u_cmp_engine.cqe_held	QN
cqe_ready_n	u_host_write.cqe_ready_q	QN
pkt_valid_n	u_db_merge.pkt_valid	QN
pkt_ready_n	u_cfg_decode.pkt_ready	QN
state_n[0]	u_cfg_decode.state[0]	QN
state_n[1]	u_cfg_decode.state[1]	QN
state_n[2]	u_cfg_decode.state[2]	QN
framing_error_n	u_cfg_decode.framing_error	QN
command_n[0]	u_cfg_decode.header[56]	QN
command_n[1]	u_cfg_decode.header[57]	QN
command_n[2]	u_cfg_decode.header[58]	QN
command_n[3]	u_cfg_decode.header[59]	QN
index_n[0]	u_cfg_decode.header[0]	QN
index_n[1]	u_cfg_decode.header[1]	QN
index_n[2]	u_cfg_decode.header[2]	QN
index_n[3]	u_cfg_decode.header[3]	QN
index_n[4]	u_cfg_decode.header[4]	QN
index_n[5]	u_cfg_decode.header[5]	QN
index_n[6]	u_cfg_decode.header[6]	QN
index_n[7]	u_cfg_decode.header[7]	QN
index_n[8]	u_cfg_decode.header[8]	QN
index_n[9]	u_cfg_decode.header[9]	QN
index_n[10]	u_cfg_decode.header[10]	QN
index_n[11]	u_cfg_decode.header[11]	QN
index_n[12]	u_cfg_decode.header[12]	QN
index_n[13]	u_cfg_decode.header[13]	QN
index_n[14]	u_cfg_decode.header[14]	QN
index_n[15]	u_cfg_decode.header[15]	QN
write_cqe	u_cmp_engine.u_cqe_gate.u_icg	ENA
payload_next[0]	u_cfg_decode.payload[32]	D
payload_next[1]	u_cfg_decode.payload[33]	D
payload_next[2]	u_cfg_decode.payload[34]	D
payload_next[3]	u_cfg_decode.payload[35]	D
payload_next[4]	u_cfg_decode.payload[36]	D
payload_next[5]	u_cfg_decode.payload[37]	D
payload_next[6]	u_cfg_decode.payload[38]	D
payload_next[7]	u_cfg_decode.payload[39]	D
payload_next[8]	u_cfg_decode.payload[40]	D
payload_next[9]	u_cfg_decode.payload[41]	D
payload_next[10]	u_cfg_decode.payload[42]	D
payload_next[11]	u_cfg_decode.payload[43]	D
payload_next[12]	u_cfg_decode.payload[44]	D
payload_next[13]	u_cfg_decode.payload[45]	D
payload_next[14]	u_cfg_decode.payload[46]	D
payload_next[15]	u_cfg_decode.payload[47]	D
payload_d[0]	u_cfg_decode.payload[32]	D
payload_d[1]	u_cfg_decode.payload[33]	D
payload_d[2]	u_cfg_decode.payload[34]	D
payload_d[3]	u_cfg_decode.payload[35]	D
payload_d[4]	u_cfg_decode.payload[36]	D
payload_d[5]	u_cfg_decode.payload[37]	D
payload_d[6]	u_cfg_decode.payload[38]	D
payload_d[7]	u_cfg_decode.payload[39]	D
payload_d[8]	u_cfg_decode.payload[40]	D
payload_d[9]	u_cfg_decode.payload[41]	D
payload_d[10]	u_cfg_decode.payload[42]	D
payload_d[11]	u_cfg_decode.payload[43]	D
payload_d[12]	u_cfg_decode.payload[44]	D
payload_d[13]	u_cfg_decode.payload[45]	D
payload_d[14]	u_cfg_decode.payload[46]	D
payload_d[15]	u_cfg_decode.payload[47]	D
