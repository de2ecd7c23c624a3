# expect: FAIL pin irq differs
# The release 1.1 abstract with irq moved one track east
import re


def patch(text, name):
    if name != "mbd.lef":
        return text
    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{x0 + 0.048:.3f} {y0} {x1 + 0.048:.3f} {y1}"
    body = re.search(r"^  PIN irq\n.*?^  END irq$", text, re.M | re.S)
    return text[:body.start()] + re.sub(r"(RECT\s+)([-\d. ]+?)(?= ;)", shift, body.group(0)) + text[body.end():]
