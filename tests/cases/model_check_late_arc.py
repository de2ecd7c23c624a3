# Bad timing model for scripts/model_check: 50 ps more setup on one descriptor input of the SS model
import re

PORT = "dsc_len[3]"
EXTRA = 50.0


def patch(corner, library):
    if corner != "SS":
        return library, None
    start = library.index(f'pin("{PORT}")')
    end = library.index("pin(", start + 1)
    setup = library.index("timing_type : setup_rising;", start, end)
    close = library.index("timing()", setup) if "timing()" in library[setup:end] else end
    arc = re.sub(r'values\("([-\d.]+)"\)', lambda match: f'values("{float(match.group(1)) + EXTRA:.5f}")',
                 library[setup:close])
    return library[:setup] + arc + library[close:], f"setup of {PORT} to clk_core {EXTRA:g} ps later"
