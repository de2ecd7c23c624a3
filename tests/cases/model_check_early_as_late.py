# Bad timing model for scripts/model_check: the early model is the late one renamed, so every output's
# clock-to-output for hold is the late arrival, as write_timing_model alone gives it
import re


def patch(corner, library):
    return library, None


def patch_early(corner, early, late):
    renamed = re.sub(r"^library \(mbd_func_(\w+)\)", r"library (mbd_func_\1_early)", late, count=1, flags=re.M)
    return renamed, "early model replaced by the late one"
