# Engine: model self-test, unit test and a stand-alone synthesis

FFT_BUILD := $(BUILD)/fft

.PHONY: fft-unit fft-unit-bad fft-model fft-synth

fft-model:
	$(PYTHON) model/engine.py --selftest

# every accepted IQ_BITS corner, each against its own model vectors
fft-unit: fft-model
	$(PYTHON) tb/unit/fft/run.py --iq-bits 18
	$(PYTHON) tb/unit/fft/run.py --iq-bits 16
	$(PYTHON) tb/unit/fft/run.py --iq-bits 19

# one flipped expected bit must fail the bench
fft-unit-bad:
	! $(PYTHON) tb/unit/fft/run.py --iq-bits 18 --corrupt
