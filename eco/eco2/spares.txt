# ECO 2 on the final layout of crfd16b, in spare group spare_2_11, the group nearest status_beat[48] and [50]
# spare INSTANCE PIN=NET...  a spare that the ECO takes, with the new net of each pin that changes
# cut INSTANCE PIN=NET       a pin of the layout moved to another net
# Nets named eco2_* are new. The others are nets of crfd16b's final layout:
#   net2242            status_request, the load enable of the status beat (rebuffer2242/Y)
#   net18695           the internal reset, active high (a buffer of the reset register's tree, rebuffer18703/Y)
#   scan_chain_3_335   QN of the flag flop spare_2_11_sdfh_0, which also feeds the next flop of chain 3
#   _000177_           QN of status_beat[48]
#   _000179_           QN of status_beat[50]

# request low
spare spare_2_11_nand2_1 A=net2242 B=net2242 Y=eco2_request_n

# reset flag: set by the reset, held until a request copies it
spare spare_2_11_nor2_0 A=net2242 B=scan_chain_3_335 Y=eco2_flag_hold
spare spare_2_11_nor2_1 A=net18695 B=eco2_flag_hold Y=eco2_flag_next_n
spare spare_2_11_inv_0 A=eco2_flag_next_n Y=eco2_flag_next
spare spare_2_11_sdfh_0 D=eco2_flag_next

# bit 48 takes the flag at a request
spare spare_2_11_ao22_0 A1=net2242 A2=scan_chain_3_335 B1=eco2_request_n B2=_000177_ Y=eco2_beat48_n
spare spare_2_11_inv_1 A=eco2_beat48_n Y=eco2_beat48
cut u_crfd.u_ingress.status_beat[48]$_DFFE_PP_ D=eco2_beat48

# bit 50, the lowest bit of revision 1, is set at a request
spare spare_2_11_nand2_0 A=eco2_request_n B=_000179_ Y=eco2_beat50
cut u_crfd.u_ingress.status_beat[50]$_DFFE_PP_ D=eco2_beat50
