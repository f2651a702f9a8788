# Cut points and hand logic of the chamber mask patch
#
# Read by scripts/eco_patch.py, which passes the patch object. Functions are of register outputs,
# and the layout's nets are found by the function that they carry. Every pin that this file
# rewires must then carry the new netlist's function, which the patch finder checks; a pin that
# it leaves different gets logic copied from the new netlist, and only the pins that the makefile
# expects may.

STATIONS = 4
CHAMBERS = 8
LANES = 4
CHAMBER_MASK_GROUP = 0x28 >> 2
ID_ADDRESS = 0x00


def points(patch):
    mask = [patch.register(f"u_reg_file.chamber_mask[{bit}]") for bit in range(STATIONS * CHAMBERS)]
    lanes(patch, mask)
    registers(patch, mask)


def lanes(patch, mask):
    for lane in range(LANES):

        # Mask each station's chamber bits where the crossbar and the filter read them
        #
        # A station mask bit is the AND of the candidate's station select and the map word's
        # chamber bit. Each of the layout's nets of that AND is cut by an AND with the inverse of
        # the chamber's mask bit, and the kept bits are collected.
        kept = []
        selects = []
        for station in range(STATIONS):
            select = patch.register(f"u_lane{lane}.word_cand[{15 + station}]")
            selects.append(select)
            for chamber in range(CHAMBERS):
                bit = patch.register(f"u_lane{lane}.word[{CHAMBERS * station + chamber}]")
                kept.append(patch.mask_and([select, bit], mask[CHAMBERS * station + chamber]))

        # Gate each station's own test, where the crossbar has one
        station_kept = []
        for station in range(STATIONS):
            chambers = None
            for chamber in range(CHAMBERS):
                bit = patch.register(f"u_lane{lane}.word[{CHAMBERS * station + chamber}]").function
                chambers = bit if chambers is None else chambers | bit
            station_kept.append(patch.or_tree(kept[CHAMBERS * station:CHAMBERS * station + CHAMBERS]))
            patch.and_into(selects[station].function & chambers, station_kept[-1], required=False)

        # Gate the lane's station test with the kept bits
        #
        # A request is eligible when it is valid, owned and has a station. The filter's pushes,
        # drops and history follow from that net and from the station test with part of the
        # other terms, so each of the layout's nets of these functions is cut. Eligibility must
        # have a net; the partial terms are cut where the layout has one.
        valid = patch.register(f"u_lane{lane}.word_valid")
        owner = [patch.register(f"u_lane{lane}.word[{52 + index}]") for index in range(2)]
        stations = None
        for station in range(STATIONS):
            chambers = None
            for chamber in range(CHAMBERS):
                bit = patch.register(f"u_lane{lane}.word[{CHAMBERS * station + chamber}]").function
                chambers = bit if chambers is None else chambers | bit
            term = selects[station].function & chambers
            stations = term if stations is None else stations | term
        owned = ~owner[0].function & ~owner[1].function
        any_kept = patch.or_tree(station_kept)
        patch.and_into(valid.function & owned & stations, any_kept)
        for partial in (stations, valid.function & stations, owned & stations):
            patch.and_into(partial, any_kept, required=False)


def registers(patch, mask):
    """The mask registers' write and the read-back, beside the 1.0 register file's logic."""
    address = [patch.register(f"u_cfg_port.access_address[{bit}]") for bit in range(8)]
    write_data = [patch.register(f"u_cfg_port.access_write_data[{bit}]") for bit in range(CHAMBERS)]
    pending = patch.register("u_cfg_port.access_pending")
    write = patch.register("u_cfg_port.access_write")
    busy = None
    for name in ("map_wait", "map_strobe", "map_capture", "map_load"):
        term = patch.register(f"u_reg_file.{name}").function
        busy = term if busy is None else busy | term
    strobe = patch.register("u_reg_file.map_strobe").function
    load = patch.register("u_reg_file.map_load").function
    write_op = patch.register("u_reg_file.map_write_op").function

    # The access decodes
    #
    # group and member are the address's bits 7:2 and 1:0. A read of any address loads the result
    # register when the access is done; a read never starts a map command.
    fire = pending.function & ~busy
    write_fire = fire & write.function
    finish = (strobe & write_op) | load
    read_done = pending.function & ~write.function & (~busy | finish)

    def address_is(value, low):
        function = None
        for bit in range(low, 8):
            term = address[bit].function if (value >> bit) & 1 else ~address[bit].function
            function = term if function is None else function & term
        return function

    # The group decode of CHAMBER_MASK: bits 7:2 = 001010
    #
    # 1.0's decodes are reused where the layout has a net of them, mostly in the inverse.
    high = require(patch, ~address[7].function & ~address[6].function, True, "address bits 7 and 6 at 0")
    group = patch.cell("sg13g2_and3_1", {"A": patch.cell("sg13g2_nor3_1", {"A": high, "B": address[4], "C": address[2]}),
                                         "B": address[5], "C": address[3]})
    assert_function(patch, group, address_is(CHAMBER_MASK_GROUP << 2, 2), "the CHAMBER_MASK group decode")

    # Write: each station's register takes the write data when a write to its address fires
    not_fired = require(patch, write_fire, True, "a write that fires")
    group_write = patch.cell("sg13g2_nor2b_1", {"A": not_fired, "B_N": group})
    for station in range(STATIONS):
        member = ~address[0].function if station & 1 == 0 else address[0].function
        member = member & (~address[1].function if station & 2 == 0 else address[1].function)
        not_member = require(patch, member, True, f"member {station}")
        enable = patch.cell("sg13g2_nor2b_1", {"A": not_member, "B_N": group_write})
        for chamber in range(CHAMBERS):
            bit = CHAMBERS * station + chamber
            data = patch.cell("sg13g2_mux2_1", {"A0": mask[bit], "A1": write_data[chamber], "S": enable})
            patch.register_input(f"u_reg_file.chamber_mask[{bit}]", "D", data)

    # Read: the result register of the access takes a mask when a read of its address is done
    #
    # 1.0 reads 0 at these addresses, so the mask is ORed into the result register's input for
    # bits 7:0. ID changes from 0x52520001 to 0x52520002 in bits 1:0.
    done = require(patch, read_done, False, "a read that is done")
    group_read = patch.cell("sg13g2_and2_1", {"A": done, "B": group})
    low = require(patch, address[0].function | address[1].function, False, "address bits 1 or 0 at 1")
    id_read = patch.cell("sg13g2_and3_1", {"A": done,
                                           "B": patch.cell("sg13g2_nor4_1", {"A": low, "B": high, "C": address[2], "D": address[3]}),
                                           "C": patch.cell("sg13g2_nor2_1", {"A": address[4], "B": address[5]})})
    assert_function(patch, id_read, read_done & address_is(ID_ADDRESS, 0), "the ID read decode")
    for bit in range(CHAMBERS):
        selected = patch.cell("sg13g2_mux4_1", {"A0": mask[bit], "A1": mask[CHAMBERS + bit],
                                                "A2": mask[2 * CHAMBERS + bit], "A3": mask[3 * CHAMBERS + bit],
                                                "S0": address[0], "S1": address[1]})
        old = patch.net(f"u_cfg_port.result[{bit}]", "D")
        if bit == 0:
            old = patch.cell("sg13g2_nor2b_1", {"A": id_read, "B_N": old})
        elif bit == 1:
            old = patch.cell("sg13g2_or2_1", {"A": old, "B": id_read})
        new = patch.cell("sg13g2_a21o_1", {"A1": selected, "A2": group_read, "B1": old})
        patch.rewire(f"u_cfg_port.result[{bit}]", "D", new)


def require(patch, function, negated, what):
    """The layout's net of a function, in the polarity asked for."""
    found = patch.find(function)
    if found is None or found.negated != negated:
        patch_fail(patch, f"the layout has no net of {what}{' in the inverse' if negated else ''}")
    return found


def assert_function(patch, signal, function, what):
    if signal.function.value != function.value:
        patch_fail(patch, f"{what} carries another function")


def patch_fail(patch, message):
    raise SystemExit(f"eco patch: points: {message}\nECO PATCH FAIL")
