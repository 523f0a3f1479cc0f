# Crimper-SFC reference model
