# 125 MHz grade
