MODEL_DIR := .
MODEL_BUILD := ../build/model

include model.mk
