fault	run	expected
none	softreset	BENCH PASS
none	spi	BENCH PASS
fault_compare_ge	softreset	NOISE_ALARM with the noise equal to the limit
fault_clear_wins	softreset	clear sweep: irq_n rose in every step, so no set won over a clear in its cycle
fault_any_pair	softreset	NOISE_ALARM after pair 2 was disabled and cleared
fault_any_pair	softreset	NOISE_ALARM of disabled pairs at limit 0
fault_clear_ignored	softreset	NOISE_ALARM with the noise equal to the limit
fault_clear_ignored	softreset	STATUS.DSP_IRQ after the noise alarms were cleared
fault_clear_ignored	softreset	NOISE_ALARM after pair 2 was disabled and cleared
fault_clear_wrong_bit	softreset	irq_n did not rise and fall again after write 1 to clear pair 0's bit
fault_reset_alarm	softreset	NOISE_ALARM after a soft reset in traffic
fault_reset_alarm	softreset	NOISE_ALARM after rst_n in traffic
fault_reset_limit	softreset	first partition read after a soft reset in traffic
fault_reset_limit	softreset	first read after rst_n in traffic
fault_reset_limit	spi	first read after a soft reset: NOISE_LIMIT
fault_reset_limit	spi	first read after rst_n: NOISE_LIMIT
fault_enable_ignored	softreset	disable sweep: no step changed SNR_NOISE with NOISE_ALARM clear, so an update in flight at a disable set its bit
