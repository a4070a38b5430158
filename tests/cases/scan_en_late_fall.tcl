# scan_en falls 9.9 ns after the last shift edge, 0.1 ns before the capture edge:
# against the scan protocol (0 to 0.45 ns after a rising edge of clk, at least
# 9.55 ns before the next), so the bench's scan_en assertion must fail once.
set scan_en_fall_ns 9.9
puts "late scan_en: falls $scan_en_fall_ns ns after the last shift edge"
