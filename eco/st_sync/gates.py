# =============================================================================
# gates.py : gate-level patch of the st_sync status register
# =============================================================================
# Each new register takes the name that synthesis gives it in the patched RTL,
# so that the equivalence checks pair it. Nets and cells that exist in the
# release 1.0 database are named as they are there.

# ---- existing nets ------------------------------------------------------------
# Status handshake, adc side: high while reply_status holds its value
REPLY_HOLD   = "net495"
# Status handshake, ring side: high while status holds its value, and the
# ring domain's local reset, low while reset
STATUS_HOLD  = "net497"
STATUS_RESET = "net902"
# Frame parser: high except in the cycle that loads read_hold
READ_HOLD    = "net516"

SYNC_PHASE_N = "u_acq.u_detector.sync_phase_reg_QN"
DETECT_N     = "u_acq.u_detector.detect_reg_QN"


def byte_net(bit, inverted):
    """The frame parser's byte register, bit `bit`, from its QN or its inverter."""
    if inverted:
        return f"u_ring.byte_data[{bit}]_reg_QN"
    return f"u_ring.byte_data[{bit}]_reg_QN_INVx1_ASAP7_75t_L_A_Y"


# ---- new cells ------------------------------------------------------------------
# (instance, master, {pin: net}). A net that is not in the database is made.
CELLS = [
    # sampling phase and detect flag, each buffered at its register, so that
    # the front end and adc_detect keep their loads
    ("st_sync_phase_buffer", "BUFx2_ASAP7_75t_L",
     {"A": SYNC_PHASE_N, "Y": "st_sync_phase_n"}),
    ("st_sync_detect_buffer", "BUFx2_ASAP7_75t_L",
     {"A": DETECT_N, "Y": "st_sync_detect_n"}),

    # reply_status[33:32] in the adc domain, loaded at the handshake
    ("u_ring.u_adc_cross.reply_status[32]_reg", "SDFHx1_ASAP7_75t_R",
     {"D": "st_sync_reply_d[0]", "QN": "u_ring.u_adc_cross.reply_status[32]_reg_QN"}),
    ("st_sync_reply_q0", "INVx1_ASAP7_75t_L",
     {"A": "u_ring.u_adc_cross.reply_status[32]_reg_QN", "Y": "st_sync_reply_q[0]"}),
    ("st_sync_reply_load0", "NOR2x1_ASAP7_75t_L",
     {"A": "st_sync_phase_n", "B": REPLY_HOLD, "Y": "st_sync_reply_load[0]"}),
    ("st_sync_reply_mux0", "AO21x1_ASAP7_75t_L",
     {"A1": "st_sync_reply_q[0]", "A2": REPLY_HOLD, "B": "st_sync_reply_load[0]", "Y": "st_sync_reply_d[0]"}),

    ("u_ring.u_adc_cross.reply_status[33]_reg", "SDFHx1_ASAP7_75t_R",
     {"D": "st_sync_reply_d[1]", "QN": "u_ring.u_adc_cross.reply_status[33]_reg_QN"}),
    ("st_sync_reply_q1", "INVx1_ASAP7_75t_L",
     {"A": "u_ring.u_adc_cross.reply_status[33]_reg_QN", "Y": "st_sync_reply_q[1]"}),
    ("st_sync_reply_load1", "NOR2x1_ASAP7_75t_L",
     {"A": "st_sync_detect_n", "B": REPLY_HOLD, "Y": "st_sync_reply_load[1]"}),
    ("st_sync_reply_mux1", "AO21x1_ASAP7_75t_L",
     {"A1": "st_sync_reply_q[1]", "A2": REPLY_HOLD, "B": "st_sync_reply_load[1]", "Y": "st_sync_reply_d[1]"}),

    # status[33:32] in the ring domain, cleared by reset, loaded at the handshake
    ("u_ring.u_adc_cross.status[32]_reg", "SDFHx1_ASAP7_75t_R",
     {"D": "st_sync_status_d[0]", "QN": "u_ring.u_adc_cross.status[32]_reg_QN"}),
    ("st_sync_status_keep0", "NAND2x1_ASAP7_75t_L",
     {"A": "u_ring.u_adc_cross.status[32]_reg_QN", "B": STATUS_HOLD, "Y": "st_sync_status_keep[0]"}),
    ("st_sync_status_mux0", "OA211x2_ASAP7_75t_L",
     {"A1": "st_sync_reply_q[0]", "A2": STATUS_HOLD, "B": "st_sync_status_keep[0]", "C": STATUS_RESET,
      "Y": "st_sync_status_d[0]"}),

    ("u_ring.u_adc_cross.status[33]_reg", "SDFHx1_ASAP7_75t_R",
     {"D": "st_sync_status_d[1]", "QN": "u_ring.u_adc_cross.status[33]_reg_QN"}),
    ("st_sync_status_keep1", "NAND2x1_ASAP7_75t_L",
     {"A": "u_ring.u_adc_cross.status[33]_reg_QN", "B": STATUS_HOLD, "Y": "st_sync_status_keep[1]"}),
    ("st_sync_status_mux1", "OA211x2_ASAP7_75t_L",
     {"A1": "st_sync_reply_q[1]", "A2": STATUS_HOLD, "B": "st_sync_status_keep[1]", "C": STATUS_RESET,
      "Y": "st_sync_status_d[1]"}),

    # address 0x22 (0100010) on the byte register
    ("st_sync_address_low_gate", "AND4x1_ASAP7_75t_L",
     {"A": byte_net(6, True), "B": byte_net(4, True), "C": byte_net(3, True), "D": byte_net(2, True),
      "Y": "st_sync_address_low"}),
    ("st_sync_address_high_gate", "AND3x1_ASAP7_75t_L",
     {"A": byte_net(5, False), "B": byte_net(1, False), "C": byte_net(0, True), "Y": "st_sync_address_high"}),
    ("st_sync_address_n_gate", "NAND2x1_ASAP7_75t_L",
     {"A": "st_sync_address_low", "B": "st_sync_address_high", "Y": "st_sync_address_n"}),

    # read_hold[1:0] also loads status[33:32] when the address is 0x22, where
    # the existing read mux gives zero
    ("st_sync_read0", "NOR3x1_ASAP7_75t_L",
     {"A": "st_sync_address_n", "B": READ_HOLD, "C": "u_ring.u_adc_cross.status[32]_reg_QN", "Y": "st_sync_read[0]"}),
    ("st_sync_read_merge0", "OR2x2_ASAP7_75t_L",
     {"A": "u_ring.read_hold[0]_reg_D", "B": "st_sync_read[0]", "Y": "st_sync_read_hold_d[0]"}),
    ("st_sync_read1", "NOR3x1_ASAP7_75t_L",
     {"A": "st_sync_address_n", "B": READ_HOLD, "C": "u_ring.u_adc_cross.status[33]_reg_QN", "Y": "st_sync_read[1]"}),
    ("st_sync_read_merge1", "OR2x2_ASAP7_75t_L",
     {"A": "u_ring.read_hold[1]_reg_D", "B": "st_sync_read[1]", "Y": "st_sync_read_hold_d[1]"}),
]

# ---- existing pins moved to new nets ---------------------------------------------
MOVES = [
    ("u_ring.read_hold[0]_reg", "D", "st_sync_read_hold_d[0]"),
    ("u_ring.read_hold[1]_reg", "D", "st_sync_read_hold_d[1]"),
]

# ---- new registers on the clock trees and scan chains -------------------------
# Each new flop takes the clock leaf and scan enable of a register of its own
# domain next to it, and follows that register in its scan chain.
FLOPS = [
    ("u_ring.u_adc_cross.reply_status[32]_reg", "u_ring.u_adc_cross.reply_status[31]_reg"),
    ("u_ring.u_adc_cross.reply_status[33]_reg", "u_ring.u_adc_cross.reply_status[16]_reg"),
    ("u_ring.u_adc_cross.status[32]_reg", "u_ring.u_adc_cross.status[31]_reg"),
    ("u_ring.u_adc_cross.status[33]_reg", "u_ring.u_adc_cross.status[0]_reg"),
]

# The buffers stand at their registers and drive the long wires to the
# handshake, whose load gates stand at the reply registers. The rest go among
# their loads.
NEAR = {
    "st_sync_phase_buffer":  "u_acq.u_detector.sync_phase_reg",
    "st_sync_detect_buffer": "u_acq.u_detector.detect_reg",
    "st_sync_reply_load0":   "u_ring.u_adc_cross.reply_status[31]_reg",
    "st_sync_reply_load1":   "u_ring.u_adc_cross.reply_status[16]_reg",
}
