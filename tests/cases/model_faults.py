import spc_model as model


def four_largest(levels, start_centres, thresh, arrival_order, frame):
    """Candidates as first planned: the four largest eligible bins, with no scan pair."""
    kept = []
    for bin_ in arrival_order:
        level = levels[bin_]
        if level < thresh or any(model.distance(bin_, c) <= 2 for c in start_centres):
            continue
        if len(kept) == 4:
            if level <= kept[-1][1]:
                continue
            kept.pop()
        rank = len(kept)
        while rank > 0 and kept[rank - 1][1] < level:
            rank -= 1
        kept.insert(rank, (bin_, level))
    return kept


def cancel_unmoved(spectrum, slot, old_centre, step, leak, width):
    """The cancel step with each weight left at its index when the centre moves."""
    new_centre = model.centre(slot.pos)
    cosine, sine = model.ROTATIONS[(3 * slot.pos) % 256]

    weights_out = []
    for i, weight in enumerate(slot.weights):
        bin_ = (new_centre - 1 + i) % model.POINTS
        value = (int(spectrum[bin_, 0]), int(spectrum[bin_, 1]))
        error = tuple(model.sat(value[k] - ((weight[k] + 128) >> 8), width) for k in (0, 1))
        spectrum[bin_] = error
        leaked = tuple(weight[k] - ((weight[k] * leak + 32768) >> 16) for k in (0, 1))
        stepped = tuple(model.sat(leaked[k] + error[k] * step, model.WEIGHT_WIDTH) for k in (0, 1))
        rotated = (
            model.sat((stepped[0] * cosine - stepped[1] * sine + 8192) >> 14, model.WEIGHT_WIDTH),
            model.sat((stepped[0] * sine + stepped[1] * cosine + 8192) >> 14, model.WEIGHT_WIDTH),
        )
        weights_out.append(rotated)
    slot.weights = weights_out
