# Register	Near	QN port	D port	Moves
disabled_drop	u_cmp_engine.b_valid	disabled_drop_n	disabled_drop_d	no
disabled_drop_seen	u_cfg_decode.payload[40]	disabled_drop_seen_n	disabled_drop_seen_d	no
disabled_count[0]	u_cfg_decode.payload[40]	disabled_count_n[0]	disabled_count_d[0]	yes
disabled_count[1]	u_cfg_decode.payload[40]	disabled_count_n[1]	disabled_count_d[1]	yes
disabled_count[2]	u_cfg_decode.payload[40]	disabled_count_n[2]	disabled_count_d[2]	yes
disabled_count[3]	u_cfg_decode.payload[40]	disabled_count_n[3]	disabled_count_d[3]	yes
disabled_count[4]	u_cfg_decode.payload[40]	disabled_count_n[4]	disabled_count_d[4]	yes
disabled_count[5]	u_cfg_decode.payload[40]	disabled_count_n[5]	disabled_count_d[5]	yes
disabled_count[6]	u_cfg_decode.payload[40]	disabled_count_n[6]	disabled_count_d[6]	yes
disabled_count[7]	u_cfg_decode.payload[40]	disabled_count_n[7]	disabled_count_d[7]	yes
disabled_count[8]	u_cfg_decode.payload[40]	disabled_count_n[8]	disabled_count_d[8]	yes
disabled_count[9]	u_cfg_decode.payload[40]	disabled_count_n[9]	disabled_count_d[9]	yes
disabled_count[10]	u_cfg_decode.payload[40]	disabled_count_n[10]	disabled_count_d[10]	yes
disabled_count[11]	u_cfg_decode.payload[40]	disabled_count_n[11]	disabled_count_d[11]	yes
disabled_count[12]	u_cfg_decode.payload[40]	disabled_count_n[12]	disabled_count_d[12]	yes
disabled_count[13]	u_cfg_decode.payload[40]	disabled_count_n[13]	disabled_count_d[13]	yes
disabled_count[14]	u_cfg_decode.payload[40]	disabled_count_n[14]	disabled_count_d[14]	yes
disabled_count[15]	u_cfg_decode.payload[40]	disabled_count_n[15]	disabled_count_d[15]	yes
