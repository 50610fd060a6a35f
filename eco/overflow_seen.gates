# STATUS.OVERFLOW_SEEN on revision B's spare cells (release 1.4, layout revision B1)
#
# anchor NAME KIND ARGUMENTS: a base net, found by flow/revb1.tcl
#   pin INSTANCE PIN      the net on a pin of the one instance whose name matches INSTANCE
#   port PORT             the net behind the port's input buffer
#   gate MASTER A B ...   the net driven by the one cell of MASTER whose inputs are exactly the anchors A B ...
#   group ANCHOR PIN      the net on the other pins of the input group that ANCHOR enters at PIN
#   input ANCHOR PIN      the net on pin PIN of ANCHOR's driver
# gate NAME TYPE PIN=NET ...: a spare of TYPE; NET is an anchor or a new net of the patch
# flop NAME LEAVES PIN=NET ...: a spare SDFH on the nearest clock leaf of the instances that LEAVES matches
#   (patterns joined by |), stitched into its scan chain
# end INSTANCE PIN NET: a base pin moved to a net of the patch

# register port and status copy
anchor read_data_d     pin   u_control_path.u_register_file.reg_rdata[2]$* D
anchor overflow_next   pin   u_control_path.u_register_file.status_copy[1]$* D
anchor copy_enable     pin   u_control_path.u_register_file.u_copy_gate.u_icg ENA
anchor reset_n         pin   u_control_path.reg_reset$* QN
anchor ack_n           pin   u_control_path.u_register_file.reg_ack$* QN
anchor request         port  reg_req
anchor write           port  reg_write
anchor write_data_2    port  reg_wdata[2]
anchor address_0       port  reg_addr[0]
anchor address_1       port  reg_addr[1]
anchor address_4       port  reg_addr[4]
anchor address_5       port  reg_addr[5]
anchor write_taken     gate  AND3x1 ack_n request write
anchor address_4_5     gate  OR2x2 address_4 address_5
anchor status_copy_0_n pin   u_control_path.u_register_file.status_copy[0]$* QN
anchor status_read_n   group status_copy_0_n B1
anchor address_2_3     input status_read_n A

# address 0x08: bits 1:0 low, then bits 5:2 as 0010
gate address_low       NOR2 A=address_0 B=address_1 Y=address_low_zero
gate address_high      NOR2 A=address_2_3 B=address_4_5 Y=address_high_match
gate status_address    NAND2 A=address_low_zero B=address_high_match Y=status_address_n

# clear on a write of bit 2 to STATUS, or reset
gate clear_data        NAND2 A=write_taken B=write_data_2 Y=clear_data_n
gate clear_or_reset    OAI21 A1=clear_data_n A2=status_address_n B=reset_n Y=clear_or_reset

# set by an arriving status with OVERFLOW, which wins over a clear at the same edge
gate seen_hold         NOR2 A=overflow_seen_n B=clear_or_reset Y=seen_hold
gate seen_next_n       AOI21 A1=copy_enable A2=overflow_next B=seen_hold Y=seen_next_n
gate seen_next         INV A=seen_next_n Y=seen_next
flop overflow_seen     u_control_path.u_register_file.reg_ack$*|u_control_path.u_register_file.reg_rdata* D=seen_next QN=overflow_seen_n

# read data bit 2: the flag when STATUS is read
gate read_data_n       INV A=read_data_d Y=read_data_n
gate read_data         OAI21 A1=status_read_n A2=overflow_seen_n B=read_data_n Y=read_data_next
end u_control_path.u_register_file.reg_rdata[2]$* D read_data_next
