# Cut points of the chamber mask patch
#
# Read by scripts/eco_patch.py, which passes the patch object. Functions are of register outputs,
# and the layout's nets are found by the function that they carry.


def points(patch):
    for lane in range(4):

        # Mask each station's chamber bits where the crossbar and the filter read them
        #
        # A station mask bit is the AND of the candidate's station select and the map word's
        # chamber bit. Each of the layout's nets of that AND is cut by an AND with the inverse of
        # the chamber's mask bit, and the kept bits are collected.
        kept = []
        selects = []
        for station in range(4):
            select = patch.register(f"u_lane{lane}.word_cand[{15 + station}]")
            selects.append(select)
            for chamber in range(8):
                bit = patch.register(f"u_lane{lane}.word[{8 * station + chamber}]")
                mask = patch.register(f"u_reg_file.chamber_mask[{8 * station + chamber}]")
                kept.append(patch.mask_and([select, bit], mask))

        # Gate the lane's station test with the kept bits
        #
        # A request is eligible when it is valid, owned and has a station. The filter's pushes,
        # drops and history follow from that net and from the station test with part of the
        # other terms, so each of the layout's nets of these functions is cut. Eligibility must
        # have a net; the partial terms are cut where the layout has one.
        valid = patch.register(f"u_lane{lane}.word_valid")
        owner = [patch.register(f"u_lane{lane}.word[{52 + index}]") for index in range(2)]
        stations = None
        for station in range(4):
            chambers = None
            for chamber in range(8):
                bit = patch.register(f"u_lane{lane}.word[{8 * station + chamber}]").function
                chambers = bit if chambers is None else chambers | bit
            term = selects[station].function & chambers
            stations = term if stations is None else stations | term
        owned = ~owner[0].function & ~owner[1].function
        any_kept = patch.or_tree(kept)

        # Gate each station's own test, where the crossbar has one
        for station in range(4):
            chambers = None
            for chamber in range(8):
                bit = patch.register(f"u_lane{lane}.word[{8 * station + chamber}]").function
                chambers = bit if chambers is None else chambers | bit
            station_kept = patch.or_tree(kept[8 * station:8 * station + 8])
            patch.and_into(selects[station].function & chambers, station_kept, required=False)
        patch.and_into(valid.function & owned & stations, any_kept)
        for partial in (stations, valid.function & stations, owned & stations):
            patch.and_into(partial, any_kept, required=False)
