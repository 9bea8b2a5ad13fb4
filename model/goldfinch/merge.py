def detection_record(beam, doppler, range_bin, frame, level, magnitude):
    return ((1 << 62) | (beam << 56) | (doppler << 51) | (range_bin << 44)
            | ((frame & 0xFFF) << 32) | (level << 16) | magnitude)


def frame_end_record(beam, detections, frame, dropped):
    return (2 << 62) | (beam << 56) | (detections << 44) | ((frame & 0xFFF) << 32) | (dropped << 16)


def merge_frame(detections, beam, frame, limit):
    admitted = detections[:limit]
    dropped = len(detections) - len(admitted)
    records = [detection_record(beam, doppler, range_bin, frame, level, magnitude)
               for range_bin, doppler, level, magnitude in admitted]
    records.append(frame_end_record(beam, len(admitted), frame, dropped))
    return records, dropped
