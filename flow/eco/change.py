# Run-retirement and driver-control changes

# flow/eco/patch.py runs this file and supplies register, enable_of, function, gate, flop, before_d
# and reroute. A name with ~ is the complement; d_old is the D net that a before_d step replaces.
# New flops carry the names that synthesis of the patched RTL gives them, so that the equivalence
# hints pair them by name.

STATION_7 = "g_slice[7].u_slice.u_station"

CONSTANTS = {"scan_en": 0}


# Master terms of the base RTL

def busy(r):
    return r("u_master.busy") == 1


def token_held(r):
    return busy(r) & (r(f"{STATION_7}.token_out_mask") != 0)


def reload(r):
    return (r("u_master.phase") == 8) & ~token_held(r)


def retire_token(r):
    return reload(r) & busy(r)


def load_head(r):
    return reload(r) & (r("u_master.window_count") != 0) & (r("u_master.window_mask[0]") != 0)


def retire_head(r):
    empty = (r("u_master.window_count") != 0) & (r("u_master.window_mask[0]") == 0)
    return empty & (reload(r) | ~busy(r))


def pop(r):
    return load_head(r) | retire_head(r)


HELD_SUPPORT = ["u_master.busy", f"{STATION_7}.token_out_mask"]
SLOT_SUPPORT = HELD_SUPPORT + ["u_master.phase"]
HEAD_SUPPORT = SLOT_SUPPORT + ["u_master.window_count", "u_master.window_mask[0]"]


def master():
    anchors = {
        "reset": register("u_core_reset.stage_second", inverted=True),
        "next_sole_in": register(f"{STATION_7}.token_out_next_sole"),
        "token_held": function(token_held, HELD_SUPPORT, cone=["u_master.*"]),
        "retire_token": function(retire_token, SLOT_SUPPORT, cone=["u_master.*"]),
        "load_head": function(load_head, HEAD_SUPPORT, cone=["u_master.*"]),
        "pop": function(pop, HEAD_SUPPORT, cone=["u_master.*"]),
        "retire_off": register("u_regs.run_retire_off"),
    }
    for bit in range(3):
        anchors[f"count{bit}"] = register(f"u_master.window_count[{bit}]")
    for bit in range(8):
        anchors[f"mask1_{bit}"] = register(f"u_master.window_mask[1][{bit}]")
        anchors[f"mask2_{bit}"] = register(f"u_master.window_mask[2][{bit}]")
    for bit in range(16):
        anchors[f"tag1_{bit}"] = register(f"u_master.window_tag[1][{bit}]")

    steps = [
        # Detect the pair coming back
        gate("NOR2x1", "pair_back", A="~retire_token", B="~next_sole_in"),
        gate("OR2x2", "~pair_back", A="~retire_token", B="~next_sole_in"),
        gate("AND4x1", "mask1_low_zero", A="~mask1_0", B="~mask1_1", C="~mask1_2", D="~mask1_3"),
        gate("AND4x1", "mask1_high_zero", A="~mask1_4", B="~mask1_5", C="~mask1_6", D="~mask1_7"),
        gate("AO22x1", "~pair_owned", A1="~count1", A2="~count2", B1="mask1_low_zero", B2="mask1_high_zero"),
        gate("NOR3x1", "pair_load", A="~pair_back", B="~pair_owned", C="reset"),

        # Pop the window again one cycle after a pair load
        flop("deferred_pop", "u_master.deferred_pop$_SDFF_PP0_", d="pair_load", beside="u_master.busy"),
        gate("AND2x2", "~pop_next", A="~pop", B="~deferred_pop"),
        reroute("pop", to="pop_next", keep=[], move=["u_master.window_*"]),

        # Load the entry behind the pair, and retire two
        before_d("u_master.busy", "AO21x1", "busy_d", A1="~pair_back", A2="d_old", B="pair_load"),
        before_d("u_master.token_out_valid", "AO21x1", "valid_d", A1="~pair_back", A2="d_old", B="pair_load"),
        before_d("u_master.retire_count[0]", "AND2x2", "retire_one_d", A="d_old", B="~pair_back"),
        gate("NOR2x1", "pair_retire", A="~pair_back", B="reset"),
        before_d("u_master.retire_count[1]", "OR2x2", "retire_two_d", A="d_old", B="pair_retire"),
    ]
    for bit in range(16):
        steps.append(before_d(f"u_master.token_out_tag[{bit}]", "AO22x1", f"tag_d{bit}",
                              A1="pair_back", A2=f"tag1_{bit}", B1="~pair_back", B2="d_old"))
    for bit in range(8):
        steps.append(before_d(f"u_master.token_out_mask[{bit}]", "AO22x1", f"mask_d{bit}",
                              A1="pair_back", A2=f"mask1_{bit}", B1="~pair_back", B2="d_old"))

    # Compare the loaded mask with the one behind it; mask_d is the loaded mask whenever the token is not held
    for bit in range(8):
        steps += [
            gate("AO22x1", f"~behind{bit}", A1="pair_back", A2=f"~mask2_{bit}", B1="~pair_back", B2=f"~mask1_{bit}"),
            gate("XNOR2x1", f"differ{bit}", A=f"mask_d{bit}", B=f"~behind{bit}"),
        ]
    steps += [
        gate("OR4x1", "differ_low", A="differ0", B="differ1", C="differ2", D="differ3"),
        gate("OR4x1", "differ_high", A="differ4", B="differ5", C="differ6", D="differ7"),
        gate("NOR2x1", "mask_equal", A="differ_low", B="differ_high"),
    ]

    # Test the loaded mask for one owner
    for pair in range(4):
        low, high = f"mask_d{2 * pair}", f"mask_d{2 * pair + 1}"
        steps += [
            gate("NOR2x1", f"zero2_{pair}", A=low, B=high),
            gate("XOR2x1", f"one2_{pair}", A=low, B=high),
        ]
    for half in range(2):
        low, high = 2 * half, 2 * half + 1
        steps += [
            gate("AND2x2", f"zero4_{half}", A=f"zero2_{low}", B=f"zero2_{high}"),
            gate("AO22x1", f"one4_{half}", A1=f"one2_{low}", A2=f"zero2_{high}", B1=f"zero2_{low}", B2=f"one2_{high}"),
        ]
    steps += [
        gate("AO22x1", "one_owner", A1="one4_0", A2="zero4_1", B1="zero4_0", B2="one4_1"),

        # Require the entry behind to be present
        gate("NAND2x1", "count_over_one", A="~count1", B="~count2"),
        gate("OAI21x1", "count_over_two", A1="~count1", A2="~count0", B="~count2"),
        gate("AO22x1", "behind_present", A1="pair_back", A2="count_over_two", B1="~pair_back", B2="count_over_one"),

        # Drive the ring's next-sole bit
        gate("NAND2x1", "loading", A="~pair_back", B="~load_head"),
        gate("AND4x1", "sole", A="loading", B="one_owner", C="mask_equal", D="behind_present"),
        gate("AO22x1", "next_sole_d", A1="token_held", A2="next_sole_in", B1="~token_held", B2="sole"),

        # Clear the bit on every token sent while run retirement is off
        gate("AND2x2", "next_sole_kept", A="next_sole_d", B="~retire_off", change="CONTROL"),
        flop("next_sole", "u_master.token_out_next_sole$_DFF_P_", d="next_sole_kept", beside="u_master.token_out_valid"),
    ]
    return {"beside": "u_master.busy", "anchors": anchors, "steps": steps, "change": "run retirement"}


def station(index):
    slice_ = f"g_slice[{index}].u_slice"
    before = f"g_slice[{index - 1}].u_slice.u_station" if index else "u_master"
    anchors = {
        "match": enable_of(f"{slice_}.u_gate_release_pipe.u_icg", "ENA"),
        "release_pipe_valid": register(f"{slice_}.release_pipe_valid"),
        "head_valid": register(f"{slice_}.u_queue.entry_valid[0]"),
        "second_valid": register(f"{slice_}.u_queue.entry_valid[1]"),
        "token_in_valid": register(f"{before}.token_out_valid"),
        "token_in_next_sole": register(f"{before}.token_out_next_sole"),
    }
    steps = [
        # Pass the next-sole bit on
        gate("AOI211x1", "next_sole_d", A1="match", A2="~second_valid", B="~token_in_valid", C="~token_in_next_sole"),
        flop("next_sole", f"{slice_}.u_station.token_out_next_sole$_SDFF_PP0_", d="next_sole_d",
             beside=f"{slice_}.u_station.token_out_valid"),

        # Release the second entry one cycle after the match. The head is valid whenever this fires, and
        # the term is kept because the base queue logic was synthesized for a pop that implies it.
        gate("NOR3x1", "second_release", A="~release_pipe_valid", B="~next_sole", C="~head_valid"),
        gate("OR2x2", "release_head", A="match", B="second_release"),

        # The mask bit still clears on the match alone
        reroute("match", to="release_head",
                keep=[f"{slice_}.u_station.token_out_mask[{index}]"],
                move=[f"{slice_}.u_queue.*", f"{slice_}.credits_pending*", f"{slice_}.release_pipe_valid",
                      f"{slice_}.u_gate_release_pipe.u_icg"]),
    ]
    return {"beside": f"{slice_}.u_station.token_out_valid", "anchors": anchors, "steps": steps,
            "change": "run retirement"}


# Register terms of the base RTL

def read_word(r):
    return r("u_regs.read_word")


def write_word(r):
    return r("u_regs.write_word")


def write_applied(r):
    first_half = r("u_regs.phase_toggle") != r("u_regs.phase_copy")
    execute = (r("u_regs.aw_full") == 1) & (r("u_regs.w_full") == 1) & (r("u_regs.s_axi_bvalid") == 0)
    return first_half & execute & (r("u_core_reset.stage_second") == 1) & (r("u_regs.w_strobe") == 15)


# Writes to words 0 to 7 share this term in the base decode
def write_low(r):
    return write_applied(r) & ((write_word(r) >> 5) == 0) & (((write_word(r) >> 3) & 1) == 0)


WRITE_SUPPORT = ["u_regs.phase_toggle", "u_regs.phase_copy", "u_regs.aw_full", "u_regs.w_full",
                 "u_regs.s_axi_bvalid", "u_core_reset.stage_second", "u_regs.w_strobe", "u_regs.write_word"]


def identity():
    anchors = {
        "read_id": function(lambda r: read_word(r) == 0, ["u_regs.read_word"], cone=["u_regs.core_read_data*"]),
    }

    # Read revision 2: ID bit 8 drops and bit 9, which has no ID term in the base, rises
    steps = [
        before_d("u_regs.core_read_data[8]", "AND2x2", "revision_bit8", A="d_old", B="~read_id"),
        before_d("u_regs.core_read_data[9]", "OR2x2", "revision_bit9", A="d_old", B="read_id"),
    ]
    return {"beside": "u_regs.core_read_data[8]", "anchors": anchors, "steps": steps, "change": "ID"}


def control():
    anchors = {
        "reset": register("u_core_reset.stage_second", inverted=True),
        "write_low": function(write_low, WRITE_SUPPORT, cone=["u_regs.enable*", "u_regs.error*"]),
        "data0": register("u_regs.w_data[0]"),
    }
    for bit in (0, 1, 2, 4):
        anchors[f"write_bit{bit}"] = register(f"u_regs.write_word[{bit}]")
    for bit in range(10):
        anchors[f"read_bit{bit}"] = register(f"u_regs.read_word[{bit}]")

    steps = [
        flop("retire_off", "u_regs.run_retire_off$_SDFFE_PP0P_", d="control_d", beside="u_regs.enable[0]"),

        # Write word 6, cleared by the core reset
        gate("AND5x1", "write_control", A="write_low", B="~write_bit4", C="write_bit2", D="write_bit1",
             E="~write_bit0"),
        gate("AO22x1", "control_hold", A1="write_control", A2="data0", B1="~write_control", B2="retire_off"),
        gate("AND2x2", "control_d", A="control_hold", B="~reset"),

        # Read word 6 into bit 0, which is 0 there in the base
        # Bits 7:3 of the read word are decoded here, because the base's read
        # decode need not hold a net for them alone.
        gate("NOR3x1", "read_middle_low_zero", A="read_bit3", B="read_bit4", C="read_bit5"),
        gate("NOR2x1", "read_middle_high_zero", A="read_bit6", B="read_bit7"),
        gate("AND2x2", "read_middle_zero", A="read_middle_low_zero", B="read_middle_high_zero"),
        gate("AND5x1", "read_control_word", A="read_middle_zero", B="~read_bit8", C="~read_bit9",
             D="read_bit2", E="read_bit1"),
        gate("AND3x1", "read_control", A="read_control_word", B="~read_bit0", C="retire_off"),
        before_d("u_regs.core_read_data[0]", "OR2x2", "control_bit0", A="d_old", B="read_control"),
    ]
    return {"beside": "u_regs.enable[0]", "anchors": anchors, "steps": steps, "change": "CONTROL"}


UNITS = [("control", control()), ("id", identity()), ("m", master())] + \
    [(f"s{index}", station(index)) for index in range(8)]
