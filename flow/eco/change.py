# Run-retirement change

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
        flop("next_sole", "u_master.token_out_next_sole$_DFF_P_", d="next_sole_d", beside="u_master.token_out_valid"),
    ]
    return {"beside": "u_master.busy", "anchors": anchors, "steps": steps}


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
    return {"beside": f"{slice_}.u_station.token_out_valid", "anchors": anchors, "steps": steps}


UNITS = [("m", master())] + [(f"s{index}", station(index)) for index in range(8)]
